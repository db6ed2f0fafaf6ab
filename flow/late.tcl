source flow/settings.tcl
source flow/place_reports.tcl

set route_thread_count 12

set rcx_rules $platform_dir/rcx_patterns.rules

# the clock is routed on M5 and above, whose resistance is far below the
# platform's default estimate for clock wires
proc set_late_parasitics {} {
  set_wire_rc -clock -layer M5
}

# scan_en and test_mode are left free in the flow, so that repair also sees
# the shift paths behind the scan muxes and the open clock gates. Sign-off
# holds them by case analysis in each mode.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# constraints with the tree in place
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  free_test_ports
}

proc load_tree_design {} {
  set ::clock_tree_built 1
  load_design
  set_late_parasitics
  free_test_ports
}

# parasitics from the kit's extraction rules, one set for every corner.
# The timer reads extracted parasitics only from a SPEF: without read_spef it
# kept the pin loads alone, and the reports of run 07 after detailed route
# read +113 ps of setup where sign-off read -19.5 ps.
proc extract_routed_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::build_dir/[file rootname [file tail $::out_db]]_extracted.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# worst slack over every path group: find_timing_paths returns one path a
# group, and the first is that of the first group, not the worst
proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
    -group_path_count 1]
  if {$paths eq ""} {
    error "no $delay path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc report_stage {stage parasitics} {
  set reports_dir $::reports
  if {$parasitics eq "-extracted"} {
    extract_routed_parasitics
  } else {
    estimate_parasitics $parasitics
  }
  foreach corner $::corners {
    write_report $reports_dir/${stage}_timing_$corner.txt {
      report_checks -path_delay max -group_path_count 10 -corner $corner \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
      report_checks -path_delay min -group_path_count 10 -corner $corner \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
  }
  write_report $reports_dir/${stage}_summary.txt {
    foreach corner $::corners {
      puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  write_report $reports_dir/${stage}_area.txt {
    report_cell_usage -verbose
  }
}

proc write_step_times {file} {
  set channel [open $file w]
  foreach entry $::step_times {
    puts $channel [format "%-24s %8.1f s" {*}$entry]
  }
  close $channel
}

proc save_layout_image {file {hide_signals 1}} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set hidden {}
  set controls {Nets/Power Nets/Ground}
  if {$hide_signals} {
    lappend controls Nets/Signal
  }
  foreach control $controls {
    lappend hidden -display_option [list $control false]
  }
  save_image -resolution 0.2 {*}$hidden [file normalize $file]
}

# every supply pin on its net
proc check_supply_pins {} {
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
}

# Setup first, then hold. Hold repair may also use the kit's hold buffers
# HB1xp67 to HB4xp67 (LVT), which the dont-use list otherwise bars with the
# platform's other *xp* cells; each gives the delay of several BUFx2 in one
# cell. They are barred again afterwards, so setup repair never picks them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_setup_and_hold {setup_margin hold_margin buffer_percent} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_buffer_percent $buffer_percent
  foreach cell $::hold_cells {
    unset_dont_use [get_lib_cells $cell]
  }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $buffer_percent
  foreach cell $::hold_cells {
    set_dont_use [get_lib_cells $cell]
  }
}
