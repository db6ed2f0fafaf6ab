source flow/late.tcl

load_tree_design

set reports_dir $reports
set_placement_padding -global -left 1 -right 1
set step_times {}

# signals on M2 to M7, the clock from M4
# M2 and M3 keep more of their tracks spare than the upper layers. Run 10's
# detailed route spent most of its 3:15 hours in the first three iterations,
# whose markers lay mostly on M2 and M3 in the dense cell areas, while the
# global route left M6 and M7 at 13% and 8% of their capacity. A trial global
# route from run 10's tree database with 0.5 on M2 and 0.4 on M3 moved 23% of
# the M2 demand and 13% of the M3 demand upwards for 1.6% more wire.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# the last line of the router's congestion table holds the total overflow
proc total_overflow {text} {
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text line overflow]} {
    error "no congestion table in the global router's output"
  }
  return $overflow
}

# Tie cells: each load gets its own. One TIELO drove 15 port buffers with a
# slew of 383 ps against the limit of 320 after the tree of run 06.
step repair_tie_fanout {
  repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
  repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
  detailed_placement
}

# Port buffers: a buffer between each port and the logic behind it, as
# integration expects and sign-off's electrical check asks. Synthesis and the
# resizer left 18 ports of run 07 without one: inputs whose loads include
# logic, and outputs driven straight from logic. Clocks keep their trees.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set input [$iterm isInputSignal]
      if {($input && [$bterm getIoType] eq "INPUT") || (!$input && [$bterm getIoType] eq "OUTPUT")} {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend bare $bterm
          break
        }
      }
    }
  }
  return $bare
}
step buffer_ports {
  set count 0
  foreach bterm [bare_ports] {
    set net [get_nets [[$bterm getNet] getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap iterm [[$bterm getNet] getITerms] { get_pins [$iterm getName] }]
    } else {
      set loads [get_ports [$bterm getName]]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $loads \
      -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
  }
  puts "port buffers: $count"
  if {[llength [bare_ports]] > 0} {
    error "ports still without a buffer: [lmap bterm [bare_ports] { $bterm getName }]"
  }
  detailed_placement
}

step global_route {
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $reports_dir/6_1_grt_congestion.rpt -verbose
  set first_overflow [total_overflow [utl::teeStringEnd]]
}

# repair with global-route parasitics, the routes kept up to date
# Extraction after detailed route of run 07 read up to 20 ps less setup slack
# (14 endpoints at -19.5 ps into the data macros' wd_in against +0.2 here) and
# slews up to 347 ps against the 320 ps limit, none of which this step saw. So
# setup is repaired to 25 ps and slew to 15% below the limit.
# The port budgets' at_mean_arrival takes its -reference_pin when the SDC is
# read; without parasitics it took a register 13.6 ps early on run 10, which
# hid a setup miss on ls_req_pc until sign-off, so the constraints are read
# again once the global-route parasitics are in. The read skips check_setup,
# which now finds the 16 endpoints that the split tie cells drive unconstrained.
step repair {
  estimate_parasitics -global_routing
  read_sdc $sdc
  free_test_ports
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 15
  repair_setup_and_hold 25 10 40
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports_dir/6_1_grt_congestion_incremental.rpt
  set final_overflow [total_overflow [utl::teeStringEnd]]
}
check_placement -verbose
global_connect
check_supply_pins

# the kit has no antenna rules, so this finds nothing unless the rules appear
step repair_antennas {
  repair_antennas -iterations 5 -ratio_margin 30
}

write_db $out_db

# reports
report_stage 6_1_grt -global_routing
write_report $reports_dir/6_1_grt_clock.txt {
  report_clock_skew -digits 1
}
set channel [open $reports_dir/6_1_grt_overflow.txt w]
puts $channel "overflow after global route: $first_overflow"
puts $channel "overflow after repair: $final_overflow"
close $channel
save_layout_image $reports_dir/6_1_grt.png 1
write_step_times $reports_dir/6_1_grt_times.txt

# detailed routing starts only without overflow
if {$final_overflow > 0} {
  write_db [file rootname $out_db]_overflow.odb
  error "global route leaves an overflow of $final_overflow"
}
