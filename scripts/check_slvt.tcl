if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(IN_DB)] || ![file exists $::env(IN_DB)]} {
    puts "FAIL slvt: no database (IN_DB)"
    exit 1
  }
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set limit 32.0

# standard cells by threshold flavor, without taps, fill and decap
set counts [dict create SL 0 L 0 R 0]
set areas [dict create SL 0.0 L 0.0 R 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
      || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight]}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0 || $total_area <= 0 || $unknown ne {}} {
  puts "FAIL slvt: $total standard cells counted, [llength $unknown] of no known flavor [lsort -unique $unknown]"
  exit 1
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach {flavor label} {SL SLVT L LVT R RVT} {
  puts [format "%-5s %7d cells %6.2f %%   %9.1f um2 %6.2f %%" $label [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}] [expr {[dict get $areas $flavor] / $dbu2}] \
    [expr {100 * [dict get $areas $flavor] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100 * [dict get $areas SL] / $total_area}]
set result [format "slvt %.2f%% of %d cells (limit %.0f%%), %.2f%% of cell area" $share $total $limit $area_share]
if {$share > $limit} {
  puts "FAIL $result"
  exit 1
}
puts "PASS $result"
