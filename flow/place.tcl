source flow/settings.tcl
source flow/place_reports.tcl

load_design

set reports_dir $reports
set step_times {}
set density_file $reports_dir/4_place_density.txt

set_routing_layers -signal M2-M7 -clock M4-M7

# a free site beside every cell eases pin access on M1 and M2
set_placement_padding -global -left 1 -right 1

# scan_en and test_mode are constant under the functional constraints, which
# hides their nets from repair. They are freed here so that their fanout to
# every scan flop and clock gate gets a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# repair at the slow corner
step repair_design {
  estimate_parasitics -placement
  repair_design
}
step repair_timing {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

# legal placement
step detailed_placement {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# every supply pin on its net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $type)} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$unconnected ne {}} {
  error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

# reports
estimate_parasitics -placement
write_report $reports_dir/4_place_timing.txt {
  report_checks -path_delay max -group_path_count 20 -corner SS \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_tns -digits 3
  report_wns -digits 3
}
write_report $reports_dir/4_place_area.txt {
  report_design_area
  report_cell_usage -verbose
}
set bins [bin_density 10]
report_density $bins $density_file "detailed placement"
write_density_map $bins 10 $reports_dir/4_place_density.png

# layout picture without wires, drawn off screen
set ::env(QT_QPA_PLATFORM) offscreen
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden [file normalize $reports_dir/4_place.png]

set channel [open $reports_dir/4_place_times.txt w]
foreach entry $step_times {
  puts $channel [format "%-20s %8.1f s" {*}$entry]
}
close $channel

write_db $out_db
