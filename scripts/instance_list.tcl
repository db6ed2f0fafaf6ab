read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_columns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock net, through buffers, inverters and clock gates
set sources {}
proc clock_source {net} {
  set path {}
  set source -
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::sources $name]} {
      set source [dict get $::sources $name]
      break
    }
    lappend path $name
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    dict set ::sources $name $source
  }
  return $source
}

proc pin_source {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [clock_source [$iterm getNet]]
}

set out [open $::env(OUT_LIST) w]
puts $out [join {kind name master x0_um y0_um x1_um y1_um clock driver} "\t"]
puts $out [join [concat die [$block getName] - [box_columns [$block getDieArea]] - -] "\t"]

# keep-outs
set count 0
foreach blockage [$block getBlockages] {
  puts $out [join [concat keepout blockage_[incr count] - [box_columns [$blockage getBBox]] - -] "\t"]
}

# instances, fill left out
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || [string match FILLER* $master_name]} {
    continue
  }
  set name [$inst getName]
  set clock -
  if {[$master isBlock]} {
    set kind macro
    set clock [pin_source $inst clk]
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ICG* $master_name]} {
    set kind clock_gate
    set clock [pin_source $inst CLK]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    set kind flop
    set clock [pin_source $inst CLK]
  } else {
    set kind logic
  }
  if {$kind eq "logic"} {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {[regexp {^(clkbuf|clkload|clkdelay)} $name] || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
      set kind clock_buffer
      set clock [pin_source $inst A]
    }
  }
  dict incr kinds $kind
  puts $out [join [concat $kind $name $master_name [box_columns [$inst getBBox]] $clock -] "\t"]

  # macro clock pin and the cell that drives it
  if {$kind eq "macro"} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$name: clock pin has no shape"
    }
    set driver -
    if {[$iterm getNet] ne "NULL" && [driver_of [$iterm getNet]] ne "NULL"} {
      set driver [[[driver_of [$iterm getNet]] getInst] getName]
    }
    puts $out [join [list clock_pin $name/clk $master_name [microns $x] [microns $y] [microns $x] [microns $y] \
      $clock $driver] "\t"]
  }
}
close $out
puts "instance_list: [join [lmap {kind count} $kinds { string cat "$kind $count" }] {, }]"
