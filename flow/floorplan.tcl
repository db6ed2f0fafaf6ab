source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# die and core
# the outline fixed at RTL freeze: a 5:4 die of 287.4 x 229.92 um, at which the
# routed standard-cell area of the frozen RTL with the 12 macros fills 53% of the
# core less the keep-out. The core is inset by eight rows so that pins on the die
# edge stay clear of straps that end at the core.
set die_width 287.4
set die_height [expr {$die_width * 4 / 5}]
set core_margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y1 [expr {$core_y0 + ($core_y1 - $core_y0) / $row_height * $row_height}]

# keep-out for the thermal and process monitor
set keepout_size [dbu 20]
set keepout_x0 [expr {[dbu $die_width] / 3 - $keepout_size / 2}]
set keepout_y0 [expr {[dbu $die_height] / 2 - $keepout_size / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# macro grid
# a macro's lower edge sits on a row, and is moved down row by row until its
# M4 pins lie on M4 tracks, so that mirrored copies stay routable.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

proc first_pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

proc snap_macro_y {master orient y direction} {
  global core_y0 row_height m4_origin m4_step
  set pin [first_pin_offset $master]
  if {$orient in {MX R180}} {
    set pin [expr {[$master getHeight] - $pin}]
  }
  set y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
  if {$direction eq "up" && $y < $core_y0} {
    set y $core_y0
  }
  for {set step 0} {$step < 32} {incr step} {
    if {($y + $pin - $m4_origin) % $m4_step == 0} {
      return $y
    }
    set y [expr {$direction eq "up" ? $y + $row_height : $y - $row_height}]
  }
  error "no row puts the pins of [$master getName] on M4 tracks"
}

proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + int(floor(double($x - $core_x0) / $site_width)) * $site_width}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "placed %-24s %-6s at %9.3f %9.3f" [$inst getName] $orient \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# macros by master and name
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      if {![regexp {u_data_w([0-3])_h([01])[./]u_macro$} $name -> way half]} {
        error "data macro $name has no way and half in its name"
      }
      dict set data_macros $way $half $inst
    }
    fakeram7_256x32 {
      if {![regexp {u_tag([0-3])[./]u_macro$} $name -> way]} {
        error "tag macro $name has no way in its name"
      }
      dict set tag_macros $way $inst
    }
  }
}
if {[dict size $data_macros] != 4 || [dict size $tag_macros] != 4} {
  error "expected 8 data and 4 tag macros"
}
foreach way {0 1 2 3} {
  if {[dict size [dict get $data_macros $way]] != 2} {
    error "way $way lacks a data macro"
  }
}

# data array
# four columns from the east edge: each pair faces its spine, and the pairs
# stand back to back, less than a site apart, so no rows are left between them.
set spine_width [dbu 20]
set data_master [[dict get $data_macros 0 0] getMaster]
set data_width [$data_master getWidth]
set data_height [$data_master getHeight]
set column_x(4) [snap_x [expr {$core_x1 - $data_width}]]
set column_x(3) [snap_x [expr {$column_x(4) - $spine_width - $data_width}]]
set column_x(2) [snap_x [expr {$column_x(3) - $data_width}]]
set column_x(1) [snap_x [expr {$column_x(2) - $spine_width - $data_width}]]
set bottom_y $core_y0
set top_y [snap_macro_y $data_master MX [expr {$core_y1 - $data_height}] down]
if {[snap_macro_y $data_master R0 $bottom_y up] != $bottom_y} {
  error "the bottom row of data macros is off the M4 tracks"
}

# half 0 on spine A (columns 1 and 2), half 1 on spine B (columns 3 and 4)
# even ways in the west column of a pair, mirrored to face east
# ways 0 and 1 in the bottom row, 2 and 3 in the top row
foreach way {0 1 2 3} {
  foreach half {0 1} {
    set column [expr {2 * $half + 1 + $way % 2}]
    if {$way < 2} {
      set y $bottom_y
      set orient [expr {$way % 2 ? "R0" : "MY"}]
    } else {
      set y $top_y
      set orient [expr {$way % 2 ? "MX" : "R180"}]
    }
    place [dict get $data_macros $way $half] $column_x($column) $y $orient
  }
}

# tag column
# west edge in line with the keep-out, less the row halo, so that the front
# end ends on one line. Ways 0 and 1 below the keep-out, 2 and 3 above it.
set halo [dbu 2]
set tag_master [[dict get $tag_macros 0] getMaster]
set tag_height [$tag_master getHeight]
set tag_x [snap_x [expr {$keepout_x0 - $halo}]]
set tag_y(0) [snap_macro_y $tag_master R0 $core_y0 up]
set tag_y(1) [snap_macro_y $tag_master R0 [expr {$tag_y(0) + $tag_height}] up]
set tag_y(3) [snap_macro_y $tag_master MX [expr {$core_y1 - $tag_height}] down]
set tag_y(2) [snap_macro_y $tag_master MX [expr {$tag_y(3) - $tag_height}] down]
foreach way {0 1 2 3} {
  place [dict get $tag_macros $way] $tag_x $tag_y($way) [expr {$way < 2 ? "R0" : "MX"}]
}
if {$tag_y(1) + $tag_height > $keepout_y0 || $tag_y(2) < $keepout_y1} {
  error "tag macros overlap the keep-out rows"
}

# rows cut at the keep-out, so that taps and end caps stand on both sides of it
set crossing_rows [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box yMax] <= $keepout_y0
      || [$box xMin] >= $keepout_x1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set row
}]
foreach row $crossing_rows {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x0 - $x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL \
      $west_sites $site_width
  }
  set east_x [expr {$x0 + ($keepout_x1 - $x0 + $site_width - 1) / $site_width * $site_width}]
  set east_sites [expr {($x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL \
      $east_sites $site_width
  }
}

# rows and taps
# rows under 14 um beside a macro would get no tap, so they are removed.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14

# pins
# each interface is a group in data-flow order. Pins alternate between the
# two layers of their edge and sit on tracks.
set port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc place_edge {edge layers groups low high} {
  global block tech port_bits
  set names {}
  foreach group $groups {
    foreach base $group {
      if {![dict exists $port_bits $base]} {
        error "no port $base"
      }
      foreach bit [lsort -integer -index 0 [dict get $port_bits $base]] {
        lappend names [lindex $bit 1]
      }
    }
    lappend names {}
  }
  set names [lrange $names 0 end-1]

  # west and east run north to south, south runs west to east
  set pitch [expr {double($high - $low) / ([llength $names] + 1)}]
  set die [$block getDieArea]
  set length 0.2
  set last [dict create]
  set index 0
  set count 0
  foreach name $names {
    incr index
    if {$name eq ""} {
      continue
    }
    set layer_name [lindex $layers [expr {$count % 2}]]
    incr count
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "south"} {
      lassign [$grid getGridPatternX 0] origin tracks step
      set along [expr {$low + $index * $pitch}]
      set direction 1
    } else {
      lassign [$grid getGridPatternY 0] origin tracks step
      set along [expr {$high - $index * $pitch}]
      set direction -1
    }
    set track [expr {int(round(($along - $origin) / $step))}]
    if {[dict exists $last $layer_name]} {
      set free [expr {[dict get $last $layer_name] + 2 * $direction}]
      if {($track - $free) * $direction < 0} {
        set track $free
      }
    }
    dict set last $layer_name $track
    set position [expr {$origin + $track * $step}]
    if {$position < $low || $position > $high} {
      error "pins on the $edge edge do not fit between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
    }
    set position [ord::dbu_to_microns $position]
    set width [ord::dbu_to_microns [$layer getWidth]]
    switch $edge {
      west {
        set location [list [expr {$length / 2}] $position]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $position]
        set size [list $length $width]
      }
      south {
        set location [list $position [expr {$length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# west edge, north to south: requests, clock and reset, page numbers, responses
place_edge west {M4 M6} {
  {ls_req_valid ls_req_ready ls_req_store ls_req_size ls_req_signed
   ls_req_offset ls_req_pc ls_req_id ls_req_wdata}
  {clk rst_n}
  {tlb_valid tlb_ready tlb_ppn tlb_fault}
  {ls_resp_valid ls_resp_ready ls_resp_id ls_resp_data ls_resp_fault}
} $core_y0 $core_y1

# east edge, in the mid channel between the data macro rows
place_edge east {M4 M6} {
  {l2_req_valid l2_req_payload l2_req_credit}
  {l2_fill_valid l2_fill_data l2_fill_id l2_fill_beat l2_fill_credit}
  {l2_evict_valid l2_evict_addr l2_evict_beat l2_evict_data l2_evict_credit}
  {l2_inv_valid l2_inv_addr l2_inv_credit}
} [expr {$bottom_y + $data_height}] $top_y

# south edge, west of the tag column
place_edge south {M5 M7} {
  {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
   apb_prdata apb_pready apb_pslverr}
  {test_mode scan_en scan_in scan_out}
} $core_x0 [expr {$tag_x - $halo}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $out_db
