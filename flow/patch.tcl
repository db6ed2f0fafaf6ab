source flow/late.tcl

# Timing ECO on the routed database, with new and resized cells and an
# incremental route of the nets that they change.
#
# The ECO stage before this one (eco.tcl) only swaps threshold flavours in
# place. Run 10 showed what that leaves: sign-off read setup -5.8 ps at SS on
# ls_req_pc paths, where the flow's own extraction read +6.8 ps, and hold
# -0.9 ps at FF into the tag macro, which a swap cannot mend.
#
# The gap in setup comes from the extraction. The kit's technology LEF gives
# no resistance to the cuts, so the flow's extraction counted every via as
# 0 ohm. Sign-off counts the platform's via resistances (its setRC.tcl: V1 to
# V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). This stage sets
# the same values on the cut layers before it extracts, so that it repairs
# against the parasitics that sign-off reads.
#
# The stage runs as four OpenROAD runs. An extraction rewrites the wires of
# the loaded database: on run 10's layout, 58,911 of 58,930 nets had fewer
# wire entries after extract_parasitics. A database written after it is no
# longer the routed layout, and the detailed router found 1,266,121 markers
# on it a third of the way through its first pass. So no run that extracts
# writes a database, and the router runs alone, with the machine's memory to
# itself.
# - extract (PATCH_STEP=extract): the extraction with the via resistances,
#   to 6_3_patch_before.spef;
# - repair (PATCH_STEP=repair): reads that SPEF, reports the slack, repairs,
#   legalises, removes the changed nets' wires and routes them globally;
#   writes 6_3_patch_grt.odb and the list of nets left to the detailed
#   router (6_3_patch_nets.tcl);
# - route (flow/patch_route.py): the detailed route of those nets alone,
#   with every other net's wires held; writes 6_3_patch_routed.odb;
# - report (PATCH_STEP=report): extraction, slack and reports of the routed
#   database.
#
# Steps of the repair run:
# - global_route -start_incremental, then repair_timing for setup and hold
#   with small margins (the kit's hold buffers allowed for hold);
# - detailed_placement with every cell that the repair left alone locked, so
#   that only new and resized cells move;
# - odb::dbWire_destroy on each net whose pins changed or moved, and
#   global_route -end_incremental.
# The detailed router, given this database as it is, reroutes the whole die:
# with 57 changed nets on run 10's layout, its first two iterations took
# 38.5 minutes each on 12 threads, left 3,239 and 2,750 markers, and then
# stopped at DRT-1231 on a pin of a net that the repair had not touched.
# The route step therefore holds the other nets' wires (flow/patch_route.py).

set reports_dir $reports
set step_times {}
set patch_step $::env(PATCH_STEP)
if {$patch_step ni {extract repair skew apply report}} {
  error "PATCH_STEP must be extract, repair, skew, apply or report, not $patch_step"
}
# the nets left to the detailed router
set nets_file $build_dir/6_3_patch_nets.tcl

# the platform's via resistances (ohm a cut), as sign-off's extraction uses them
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The design is loaded as load_tree_design does, except that the constraints
# are read after the extracted parasitics. The port budgets count from the
# mean clock arrival at the registers (at_mean_arrival in the SDC), which the
# SDC turns into a -reference_pin when it is read. Read before the
# parasitics, as in the earlier stages, it took the mean from unannotated
# clock nets: run 10's ECO stage picked u_store_buffer.entry_data[1088]/CLK
# (415.6 ps at SS), where sign-off, with the extracted parasitics, picked
# entry_data[1184]/CLK (429.2 ps). That 13.6 ps is the whole gap between the
# ECO stage's +6.8 ps and sign-off's -5.8 ps of setup on ls_req_pc[3]; the
# same path read +7.8 ps in this flow with sign-off's own SPEF.
proc read_patch_constraints {} {
  read_constraints
  source $::rc_script
  set_dont_use $::dont_use
  set_late_parasitics
  free_test_ports
}
proc set_cut_resistances {} {
  foreach {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# margins in ps over the extracted parasitics
set setup_margin 10
set hold_margin 4

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks $corner [format %.1f [corner_slack $corner max]] \
      [format %.1f [corner_slack $corner min]]
  }
  return $slacks
}

# each cell's master, place and status; each net's pins with their places
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
# A cell that only changes threshold flavour keeps its footprint and pins,
# so the flavour is left out of the master's name here. The global router's
# incremental mode still drops the wires of such a cell's nets, and the
# route step then routes them as well.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]:[$inst getOrient]:$footprint
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc net_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set table [$net getName] [net_pins $net]
  }
  return $table
}


if {$patch_step eq "extract"} {
read_libraries
read_db $in_db
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(PATCH_SPEF)
}

if {$patch_step eq "repair"} {
set channel [open $reports_dir/6_3_patch.txt w]
puts $channel "via resistances set on the cut layers (ohm): $cut_ohms"
puts $channel "margins: setup $setup_margin ps, hold $hold_margin ps"

set ::clock_tree_built 1
read_libraries
read_db $in_db
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(PATCH_SPEF)
}
read_patch_constraints
puts $channel "before: [worst_slacks] (corner, worst setup, worst hold in ps)"
foreach corner $corners {
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    puts $channel "before: $corner $delay endpoints under $margin ps: [llength $paths]"
  }
}
flush $channel

set cells_before [cell_table]
set nets_before [net_table]

# Register clock pins on upper tree nets. The tree stage gives a flop that
# hangs on a net above the leaves a buffer of its own when its clock-pin slew
# at SS is over 80 ps by placement estimates. On run 10's routed layout,
# sign-off read 80.2 ps at TT (limit 60 ps) at s3_half/CLK, on
# clknet_5_13__leaf_clk_regs, which drives leaf buffers too. Here every
# register clock pin on a net that also drives clock buffers, with more than
# clock_pin_slew ps of extracted slew at SS, gets a buffer beside it.
set clock_pin_slew 60
set clock_pin_buffers {}
proc drives_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

step repair {
  global_route -start_incremental
  set index 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slew <= $clock_pin_slew || $iterm eq "NULL" || ![string match *dbITerm $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![drives_clock_buffer $net]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]]}]
    set y [expr {[ord::dbu_to_microns [$box yMin]]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -load_pins [list $pin] -location [list $x $y] \
      -buffer_name clkbuf_pin_$index -net_name clknet_pin_$index
    # insert_buffer appends a number to both names
    set new_net [$iterm getNet]
    if {$new_net eq "NULL" || $new_net eq $net} {
      error "insert_buffer left [get_full_name $pin] on [$net getName]"
    }
    $new_net setSigType CLOCK
    lappend clock_pin_buffers [list [get_full_name $pin] [format %.1f $slew] [$net getName]]
    incr index
  }
  puts "clock pins given a buffer: $clock_pin_buffers"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 1
  foreach cell $hold_cells {
    unset_dont_use [get_lib_cells $cell]
  }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 1
  foreach cell $hold_cells {
    set_dont_use [get_lib_cells $cell]
  }
}
puts $channel "register clock pins on upper tree nets over $clock_pin_slew ps at SS, each given a buffer: [llength $clock_pin_buffers]"
foreach entry $clock_pin_buffers {
  puts $channel "  $entry"
}
puts $channel "after repair, before routing (parasitics of changed nets estimated): [worst_slacks]"

# only new and resized cells move in legalisation
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { set name } else { continue }
}]]
puts $channel "cells added [llength $added], resized [llength $resized], removed $removed"

step legalise {
  set movable [dict create]
  foreach name [concat $added $resized] {
    dict set movable $name 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
  }
  check_placement -verbose
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts $channel "cells that the legaliser moved among those not changed: $moved"

# the wires of every net whose pins changed, moved or are new
set destroyed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend destroyed $name
  }
}
puts $channel "nets whose wires were removed for rerouting: [llength $destroyed]"
flush $channel

step global_route {
  global_route -end_incremental -verbose
}
global_connect
check_supply_pins


write_db $out_db
set channel_nets [open $nets_file w]
puts $channel_nets "# written by flow/patch.tcl (repair step)"
puts $channel_nets [list set destroyed $destroyed]
# new and resized cells, whose shapes the route step keeps clear of held wires
puts $channel_nets [list set placed [concat $added $resized]]
close $channel_nets
puts $channel "cells added:"
foreach name $added {
  puts $channel "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $channel "cells resized:"
foreach name $resized {
  puts $channel "  $name [lindex [dict get $cells_before $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
close $channel
write_step_times $reports_dir/6_3_patch_repair_times.txt
}

# the route step is flow/patch_route.py, run by openroad -python

# Leaf buffers of the fill-line clocks. The route may lengthen the delay of
# an upper tree net that it reroutes: in run 13, clknet_5_13__leaf_clk_regs,
# rerouted for the buffer at s3_half/CLK, put the three beat_count flops
# behind clkbuf_leaf_343_clk_regs 12.4 ps later, and the skew at SS rose
# from 72.5 to 85.4 ps. The latest clk sinks of the routed layout are the
# line buffers' fill-line flops, behind the leaf buffers of their gated
# clocks (u_line_buffers.g_fill[*].fill_clk).
#
# The step swaps a fixed set: every such leaf buffer goes to its SLVT twin,
# which has the same footprint and needs no new wire, in every build, and
# nothing else. The set is named by the design, not by a measure, so that
# the swaps, and the exception that signoff/l1d-1.2.toml lists for them
# under [frozen], are the same in every build. A step that swapped the
# drivers of the sinks later than the earliest one plus a target would
# decide at that target: a build at 75.0 ps against a 75.0 ps target swapped
# none, another a fraction of a picosecond later swapped eight.
# The step fails, and writes no swaps, if it finds no such buffer, if the
# skew at SS after the swaps is above skew_target, or if the swaps take a
# slack below zero that was not below it before. The swaps go to a fresh
# copy (apply step).
if {$patch_step eq "skew"} {
set skew_target 75.0
set fill_buffers {clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk}
set ::clock_tree_built 1
read_libraries
read_db $in_db
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $build_dir/6_3_patch_skew.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_patch_constraints

proc clk_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clk sink [get_full_name $pin] has no arrival"
    }
    lappend rows [list $arrival $pin]
  }
  return [lsort -real -index 0 $rows]
}
proc spread {rows} {
  return [format %.1f [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
}
proc latest_sinks {rows count} {
  return [lmap row [lrange $rows end-[expr {$count - 1}] end] {
    list [get_full_name [lindex $row 1]] [format %.1f [lindex $row 0]]
  }]
}

set channel [open $reports_dir/6_3_patch.txt a]
set rows [clk_arrivals]
set slacks_before [worst_slacks]
puts $channel "skew step: clk sinks [llength $rows], earliest [format %.1f [lindex $rows 0 0]] ps, latest\
  [format %.1f [lindex $rows end 0]] ps, skew [spread $rows] ps at SS"
puts $channel "skew step: latest sinks before the swaps: [latest_sinks $rows 5]"
set swaps {}
set names {}
foreach cell [get_cells clkbuf_leaf_*] {
  if {[string match $fill_buffers [get_full_name $cell]]} {
    lappend names [get_full_name $cell]
  }
}
foreach inst [lsort $names] {
  set master [get_property [get_cells $inst] ref_name]
  set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
  if {![regexp {^BUF} $master] || $twin eq $master || [get_lib_cells -quiet */$twin] eq ""} {
    close $channel
    error "skew step: $inst is a $master, which has no SLVT twin"
  }
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$twin] 0]
  lappend swaps [list $inst $twin]
  puts $channel "  $inst $master -> $twin"
}
set rows [clk_arrivals]
set slacks_after [worst_slacks]
set skew [spread $rows]
puts $channel "skew step: after [llength $swaps] swaps, latest [format %.1f [lindex $rows end 0]] ps,\
  skew $skew ps at SS against its $skew_target ps target; slack before $slacks_before, after $slacks_after"
puts $channel "skew step: latest sinks after the swaps: [latest_sinks $rows 5]"
set faults {}
if {[llength $swaps] == 0} {
  lappend faults "no leaf buffer matches $fill_buffers"
}
if {$skew > $skew_target} {
  lappend faults "the skew at SS is $skew ps after the swaps, above the $skew_target ps target"
}
foreach {corner setup hold} $slacks_after {- setup_before hold_before} $slacks_before {
  if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before)} {
    lappend faults "the swaps take the slack at $corner to setup $setup ps, hold $hold ps"
  }
}
foreach fault $faults {
  puts $channel "skew step: $fault"
}
close $channel
if {$faults ne ""} {
  error "skew step: [join $faults {; }]"
}
set channel [open $::env(PATCH_SWAPS) w]
puts $channel "# written by flow/patch.tcl (skew step)"
puts $channel [list set swaps $swaps]
close $channel
}

if {$patch_step eq "apply"} {
read_db $in_db
source $::env(PATCH_SWAPS)
set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name master_name
  # the timer's names drop the escapes that the database keeps
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply: no cell $name or master $master_name"
  }
  $inst swapMaster $master
}
write_db $out_db
}

if {$patch_step eq "report"} {
set ::clock_tree_built 1
read_libraries
read_db $in_db
set_cut_resistances
step extract_after {
  extract_routed_parasitics
}
read_patch_constraints
foreach corner $corners {
  write_report $reports_dir/6_3_patch_timing_$corner.txt {
    report_checks -path_delay max -group_path_count 10 -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 10 -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
}
write_report $reports_dir/6_3_patch_summary.txt {
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
write_report $reports_dir/6_3_patch_clock.txt {
  report_clock_skew -digits 1
}
set channel [open $reports_dir/6_3_patch.txt a]
puts $channel "after: [worst_slacks]"
puts $channel "after: slew misses [sta::max_slew_violation_count],\
  capacitance misses [sta::max_capacitance_violation_count]"
# register clock pins over the slew limit by the slow corner's extraction
# (sign-off judges them at TT, where slews are lower)
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    lappend slow_clock_pins [list [get_full_name $pin] [format %.1f $slew]]
  }
}
puts $channel "after: register clock pins over 60 ps at SS: [llength $slow_clock_pins] [lrange $slow_clock_pins 0 9]"
close $channel
save_layout_image $reports_dir/6_3_patch.png 0
write_step_times $reports_dir/6_3_patch_report_times.txt
}
