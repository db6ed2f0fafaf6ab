source flow/late.tcl

load_tree_design

set reports_dir $reports
set_placement_padding -global -left 1 -right 1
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

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# ungated tree nets, from the root through the tree's own buffers. The BUFx2
# delay cells in front of the clock gates are left out, because a macro buffer
# on one of them slows the gate's whole branch.
proc ungated_tree_nets {} {
  set nets {}
  set frontier [list [[ord::get_db_block] findNet clk]]
  while {$frontier ne {}} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        lappend next $output_net
        if {![string match clkdelay* [$inst getName]] && ![string match clkbuf_macro* [$inst getName]]} {
          lappend nets [list $output_net [$inst getName]/Y [$output getAvgXY]]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# macro clock lead: mean arrival at the flops of the macro's input cone less the
# macro's own arrival, at the slow corner
proc macro_leads {} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set arrivals {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_clock]} {
        lappend arrivals [clock_arrival [get_full_name $pin]]
      }
    }
    set drivers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leads [list $inst $drivers [expr {$drivers - [clock_arrival $name/clk]}]]
  }
  return $leads
}

step extract_before {
  extract_routed_parasitics
}
set before [worst_slacks]
set channel [open $reports_dir/6_2_eco_slack.txt w]
puts $channel "before: $before (corner, worst setup, worst hold in ps)"

# macros outside the planned lead of 30 to 40 ps, with 10 ps of tolerance
set rehook {}
foreach entry [macro_leads] {
  lassign $entry inst drivers lead
  puts $channel [format "before: %s lead %.1f ps" [$inst getName] $lead]
  if {$lead < 20 || $lead > 50} {
    lappend rehook $entry
  }
}

# design rule misses on the extracted parasitics
set rule_misses [list slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts $channel "before: design rule misses $rule_misses"

if {![has_violations $before] && $rehook eq {}
    && [tcl::mathop::+ {*}[dict values $rule_misses]] == 0} {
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
# their wires and are routed again. The resizer reads the extracted parasitics
# and estimates the nets that it changes, so the slack after the round is read
# from a fresh extraction.
step repair {
  global_route -start_incremental

  # macro clocks moved to the ungated tree net that brings them closest to 35 ps
  # ahead, within 100 um, read on the extracted parasitics
  set rehooked_nets {}
  set tree_nets [ungated_tree_nets]
  foreach entry $rehook {
    lassign $entry inst drivers lead
    set name [$inst getName]
    set buffer_input [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set input [$buffer_input findITerm A]
    set delay [expr {[clock_arrival $name/clk] - [clock_arrival [$buffer_input getName]/A]}]
    set target [expr {$drivers - 35 - $delay}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_miss 1e9
    foreach candidate $tree_nets {
      lassign $candidate net pin location
      lassign $location found net_x net_y
      if {abs($net_x - $x) + abs($net_y - $y) > [ord::microns_to_dbu 100]} {
        continue
      }
      set miss [expr {abs($target - [clock_arrival $pin])}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $net
      }
    }
    if {$best eq "" || $best eq [$input getNet]} {
      puts $channel "$name: no better tree net"
      continue
    }
    lappend rehooked_nets [$input getNet] $best
    puts $channel "$name: clock buffer moved from [[$input getNet] getName] to [$best getName]"
    $input disconnect
    $input connect $best
  }

  # the extracted parasitics stay loaded: the resizer estimates only the nets
  # that it changes (EST-0027)
  repair_design
  repair_setup_and_hold 2 5 10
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
  foreach net $rehooked_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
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
    -output_drc $reports_dir/6_2_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set violations [detailed_route_num_drvs]

# extraction drops the router's patches, so the database is written first
write_db $out_db
step extract_after {
  extract_routed_parasitics
}
set after [worst_slacks]
puts $channel "after: $after"
puts $channel "after: design rule misses [list slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]"
close $channel

report_stage 6_2_eco -extracted
write_step_times $reports_dir/6_2_eco_times.txt

# violations left here go on to fill and the GDS, where sign-off's design
# rule check judges them; the count stands in the reports
set channel [open $reports_dir/6_2_eco_violations.txt w]
puts $channel "violations after the ECO route: $violations"
close $channel
if {$violations > 0} {
  puts "WARNING: the ECO route leaves $violations violations"
}
