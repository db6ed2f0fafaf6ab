if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(IN_DB)] || ![file exists $::env(IN_DB)]} {
    puts "FAIL utilization: no database (IN_DB)"
    exit 1
  }
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set problems {}

# areas by class
# fill and decap cells are both CORE SPACER in the kit and are not counted
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
set tap_count 0
set macro_count 0
set spacer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_count
  } elseif {$type eq "CORE_SPACER" || [regexp {^(DECAP|FILL)} [$master getName]]} {
    incr spacer_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  lappend problems "no standard cells"
}
if {$macro_count != 12} {
  lappend problems "$macro_count macros, not 12"
}

# core and keep-out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
if {$core_area <= 0} {
  lappend problems "zero core area"
}
set keepout_area 0.0
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    continue
  }
  set keepout_area [expr {$keepout_area + double($dx) * $dy / $dbu2}]
  lappend keepouts [format "%.2f x %.2f um at (%.2f %.2f)" \
    [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {$keepouts eq {}} {
  lappend problems "no hard placement blockage for the keep-out"
}
set free_area [expr {$core_area - $keepout_area}]
if {$free_area - $macro_area <= 0} {
  lappend problems "no core area left beside the keep-out and macros"
}

# figures
puts [format "cell area       %10.1f um2  %d cells without taps, fill or decap" $cell_area $cell_count]
puts [format "tap area        %10.1f um2  %d taps and end caps" $tap_area $tap_count]
puts [format "macro area      %10.1f um2  %d macros" $macro_area $macro_count]
puts [format "core area       %10.1f um2  %.2f x %.2f um" $core_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "keep-out area   %10.1f um2  %s" $keepout_area [join $keepouts ", "]]
puts "fill and decap  $spacer_count cells, not counted"
if {$problems ne {}} {
  puts "FAIL utilization: [join $problems {, }]"
  exit 1
}

# 53% is the planned figure, not a bound. The bound follows from the 60%
# local density that global placement holds in every region, because the
# cells' mean density over the area free of macros and keep-out cannot exceed it.
set planned 53.0
set density_limit 0.60
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $free_area}]
set cell_density [expr {100 * ($cell_area + $tap_area) / ($free_area - $macro_area)}]
set limit [expr {100 * ($density_limit * ($free_area - $macro_area) + $macro_area) / $free_area}]
puts [format "utilization     %10.1f %%    cells, taps and macros over the core less the keep-out (planned %.0f%%)" \
  $utilization $planned]
puts [format "cell density    %10.1f %%    cells and taps over the core less keep-out and macros" $cell_density]
set result [format "utilization %.1f%% (planned %.0f%%, limit %.1f%% from %.0f%% local density)" \
  $utilization $planned $limit [expr {100 * $density_limit}]]
if {$utilization > $limit} {
  puts "FAIL $result"
  exit 1
}
puts "PASS $result"
