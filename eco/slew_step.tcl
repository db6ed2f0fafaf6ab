# Slew step of release 1.2's ECO, after the patch stage's skew step
# (eco/eco.mk). A new scan flop joins the chain that is shortest at that point,
# which can be 150 um away (eco/way_disable.tcl), so an old cell of that chain
# may drive a long new wire. On the extracted routed layout, with the skew
# step's swaps applied, the driver of each pin over its Liberty slew limit at
# SS moves to its SLVT twin in place: the same footprint and pins, so no wire
# changes. The step writes the skew step's swaps and its own to SLEW_SWAPS,
# which the apply step takes, and fails if a driver has no twin or a pin is
# still over its limit after the swaps.
#
# Run as: openroad -exit eco/slew_step.tcl, with IN_DB, PATCH_SWAPS, SDC,
# SLEW_SWAPS and REPORTS in the environment.

source flow/settings.tcl
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]

# the skew step's swaps
source $::env(PATCH_SWAPS)
set skew_swaps $swaps
foreach swap $skew_swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "slew step: no cell $name or master $master_name"
  }
  $inst swapMaster $master
}

# parasitics, with the cut resistances that sign-off's extraction uses (as in
# flow/view_timing.tcl)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef $::env(REPORTS)/slew_step.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the pins over their limit at SS, from the timer's own report
proc slew_misses {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -corner SS
  }
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend misses [list $pin $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "slew step: unread line of the slew report: $line"
    }
  }
  return $misses
}

set report [open $::env(REPORTS)/slew_step.txt w]
set misses [slew_misses]
puts $report "slew step: [llength $misses] pins over their slew limit at SS after the skew step's [llength $skew_swaps] swaps"
set swaps $skew_swaps
foreach miss $misses {
  lassign $miss pin_name limit slew
  set pin [get_pins $pin_name]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "slew step: $pin_name has [llength $drivers] drivers"
  }
  set driver [get_cells -of_objects $drivers]
  set driver_name [get_full_name $driver]
  if {[lsearch -exact -index 0 [lrange $swaps [llength $skew_swaps] end] $driver_name] >= 0} {
    puts $report "  $pin_name: $slew ps, limit $limit; driver $driver_name already moved to SLVT"
    continue
  }
  set master_name [get_property $driver ref_name]
  set twin [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL}]
  if {$twin eq $master_name || [get_lib_cells -quiet */$twin] eq ""} {
    error "slew step: $pin_name ($slew ps, limit $limit) is driven by $driver_name ($master_name), which has no SLVT twin"
  }
  replace_cell $driver $twin
  lappend swaps [list $driver_name $twin]
  puts $report "  $pin_name: $slew ps, limit $limit; driver $driver_name $master_name to $twin"
}
set left [slew_misses]
foreach miss $left {
  puts $report "  still over: $miss"
}
foreach miss $misses {
  set pin_name [lindex $miss 0]
  set pin [get_pins $pin_name]
  puts $report "  after: $pin_name [format %.1f [expr {[get_property $pin slew_max_rise] > [get_property $pin slew_max_fall] ? [get_property $pin slew_max_rise] : [get_property $pin slew_max_fall]}]] ps"
}
close $report
if {$left ne {}} {
  error "slew step: [llength $left] pins over their slew limit after the swaps, e.g. [lindex $left 0]"
}

set channel [open $::env(SLEW_SWAPS) w]
puts $channel "# written by eco/slew_step.tcl: the skew step's swaps, then the slew step's"
puts $channel [list set swaps $swaps]
close $channel
puts "slew step: [llength $misses] pins over the limit, [expr {[llength $swaps] - [llength $skew_swaps]}] drivers to SLVT"
