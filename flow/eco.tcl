source flow/late.tcl

load_tree_design

set reports_dir $reports
set step_times {}
set block [ord::get_db_block]
set_thread_count $route_thread_count
set_routing_layers -signal M2-M7 -clock M4-M7

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks $corner [format %.1f [corner_slack $corner max]] \
      [format %.1f [corner_slack $corner min]]
  }
  return $slacks
}

proc has_violations {slacks} {
  foreach {corner setup hold} $slacks {
    if {$setup < 0 || $hold < 0} {
      return 1
    }
  }
  return 0
}

step extract_before {
  extract_routed_parasitics
}
set before [worst_slacks]
set channel [open $reports_dir/6_2_eco_slack.txt w]
puts $channel "before: $before (corner, worst setup, worst hold in ps)"

if {![has_violations $before]} {
  puts $channel "no violations, database unchanged"
  close $channel
  file copy -force $in_db $out_db
  return
}

# cells before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair round
# The router keeps every wire it can. Nets of new, resized or moved cells lose
# their wires and are routed again. The resizer works on placement estimates,
# so the slack after the round is read from a fresh extraction.
step repair {
  global_route -start_incremental
  estimate_parasitics -placement
  repair_timing -setup -hold -setup_margin 2 -hold_margin 5 -repair_tns 100 \
    -max_buffer_percent 10
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "nets rerouted: $touched"
  global_route -end_incremental
}
check_placement -verbose
global_connect
check_supply_pins

step detailed_route {
  detailed_route \
    -output_drc $reports_dir/6_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]

# extraction drops the router's patches, so the database is written first
write_db $out_db
step extract_after {
  extract_routed_parasitics
}
set after [worst_slacks]
puts $channel "after: $after"
close $channel

report_stage 6_2_eco -extracted
write_step_times $reports_dir/6_2_eco_times.txt

if {$violations > 0} {
  error "the ECO route leaves $violations violations"
}
