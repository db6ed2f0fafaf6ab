source flow/late.tcl

load_design
set_late_parasitics

set reports_dir $reports
set_placement_padding -global -left 1 -right 1
set step_times {}
set block [ord::get_db_block]

# macro clock pins
# The tree builder would put the 12 macros on a tree of their own, clocked
# well before the flops. They are taken off the clock for the build and hung
# on the register tree afterwards, ahead of the flops that drive them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  error "[llength $macros] macros found, 12 expected"
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
step clock_tree_synthesis {
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
}
step tree_legalize {
  detailed_placement
}

# branch balance
# The tree builder balances the branches behind the clock gates only coarsely.
# Each group of flops behind one clock gate whose mean arrival at the slow
# corner lies more than 15 ps before the 75th percentile of the groups on clk
# (ungated leaf nets included) gets delay buffers in front of the gate, about
# 16 ps each. Delay in front of the ungated leaf buffers overshot by up to
# 100 ps in a trial, so those are left as built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc group_root {net} {
  set leaf ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[$net getName] eq "clk" ? $leaf : ""}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {$leaf eq ""} {
      set leaf [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

set group_pins [dict create]
set net_roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $net_roots [$net getName]]} {
    dict set net_roots [$net getName] [group_root $net]
  }
  set root [dict get $net_roots [$net getName]]
  if {$root ne ""} {
    dict lappend group_pins $root [$inst getName]/CLK
  }
}

set group_means [dict create]
dict for {root pins} $group_pins {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  dict set group_means $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set sorted [lsort -real [dict values $group_means]]
set balance_target [lindex $sorted [expr {int(0.75 * [llength $sorted])}]]

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set balance_file $reports_dir/5_cts_balance.txt
set channel [open $balance_file w]
puts $channel [format "groups %d, target %.1f ps" [dict size $group_means] $balance_target]
dict for {root mean} $group_means {
  set stages [expr {int(round(($balance_target - $mean) / 16.0))}]
  set inst [$root getInst]
  if {$balance_target - $mean < 15 || $stages < 1
      || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set location [$inst getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set source [$root getNet]
    set name clkdelay_[incr delay_count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $root disconnect
    $root connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
  }
  puts $channel [format "%-60s %7.1f ps %d" [$inst getName]/[[$root getMTerm] getName] $mean $stages]
}
close $channel
puts "delay buffers: $delay_count"
step balance_legalize {
  detailed_placement
}

# flops on the trunk
# The tree builder hangs a few flops on upper tree nets, or behind the wire
# buffers of a long upper net, where the slew at the flop breaks the clock
# slew limit. Run 10 gave each flop over 80 ps at the slow corner a BUFx2 of
# its own, which left s3_half/CLK on the upper net clknet_5_13__leaf_clk_regs
# (86.8 ps at SS and 80.2 ps at TT once routed, limit 60) and put such flops
# behind long wires about 30 ps after the leaves. So a flop counts as on the
# trunk when its net drives a builder buffer (clkbuf_*) or its clock pin slews
# over 60 ps here. It moves to the nearest ungated leaf net within 40 um that
# arrives within 20 ps of the flops' median (the leaf nets in front of
# the clock gates arrive about 100 ps earlier), and any other gets the BUFx2.
set trunk_slew_limit 60
estimate_parasitics -placement
set trunk_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc on_trunk {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driven [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$driven getMaster] getName]]
        && [string match clkbuf_* [$driven getName]]} {
      return 1
    }
  }
  return 0
}

# ungated leaf and upper nets of clk, from the root through buffers only
set leaf_nets {}
set upper_nets {}
set frontier [list [$block findNet clk]]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      lappend next $output_net
      set entry [list $output_net [[$inst findITerm Y] getAvgXY] [$inst getName]/Y]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaf_nets $entry
      } elseif {![string match clkdelay* [$inst getName]]} {
        lappend upper_nets $entry
      }
    }
  }
  set frontier $next
}
set leaf_names [lmap entry $leaf_nets { [lindex $entry 0] getName }]

proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc nearest_leaf_net {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set best ""
  set best_distance [ord::microns_to_dbu 40]
  foreach entry $::leaf_nets {
    lassign $entry net location pin
    lassign $location found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$distance < $best_distance && abs($arrival - $::flop_median) < 20.0} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Far from every such leaf net, the buffer takes its clock from the ungated
# net within 100 um whose arrival lies closest to the flops' median less the
# buffer and its wire (40 ps), instead of the long wire the flop hung on.
set flop_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isBlock] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
      && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set flop_median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set upper_target [expr {$flop_median - 40.0}]
puts [format "flops %d, median clock arrival %.1f ps" [llength $flop_arrivals] $flop_median]
proc upper_source {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set best ""
  set best_miss 1e9
  foreach entry [concat $::upper_nets $::leaf_nets] {
    lassign $entry net location pin
    lassign $location found net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > [ord::microns_to_dbu 100]} {
      continue
    }
    set miss [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $::upper_target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $net
    }
  }
  return $best
}

set trunk_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$clock_pin getNet] getName] in $leaf_names} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  if {[on_trunk $inst]} {
    lappend trunk_flops [list $inst $slew "net drives a clock buffer"]
  } elseif {$slew > $trunk_slew_limit} {
    lappend trunk_flops [list $inst $slew "slew over $trunk_slew_limit ps"]
  }
}

set trunk_count 0
set moved_count 0
set channel [open $reports_dir/5_cts_trunk.txt w]
puts $channel [format "%-40s %-36s %8s %-28s %s" flop clock_net slew_ps reason fix]
foreach entry $trunk_flops {
  lassign $entry inst slew reason
  set clock_pin [$inst findITerm CLK]
  set source [$clock_pin getNet]
  set leaf ""
  set feed $source
  if {[ungated $source]} {
    set leaf [nearest_leaf_net $inst]
    set upper [upper_source $inst]
    if {$upper ne ""} {
      set feed $upper
    }
  }
  if {$leaf ne ""} {
    set fix "moved to [$leaf getName]"
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr moved_count
  } else {
    set name clkbuf_trunk_[incr trunk_count]
    set fix "behind $name from [$feed getName]"
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
  }
  puts $channel [format "%-40s %-36s %8.1f %-28s %s" [$inst getName] [$source getName] $slew $reason $fix]
}
close $channel
puts "flops on the trunk: $moved_count moved to leaf nets, $trunk_count given a buffer"
step trunk_legalize {
  detailed_placement
}

# macro hookup
# Each macro gets a clock buffer of its own beside its clock pin, fed from the
# ungated tree net that brings its clock a set lead before the mean arrival at
# the flops of its input cones, so that the macros' 50 ps hold needs fewer
# buffers. The skew limit covers the macro clock pins too, and with a lead of
# 35 ps the tag macros were the earliest sinks of the tree, so the lead is
# 20 ps. Only nets within 100 um count, and one correction pass follows.
set macro_lead 20.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated tree nets, from the root through buffers only. A macro buffer on the
# net of a delay buffer in front of a clock gate, or of a trunk flop's buffer,
# would slow that branch, so those nets are passed through but not offered.
set tree_nets {}
set frontier [list [$block findNet clk]]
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
      if {$output_net ne "NULL"} {
        lappend next $output_net
        if {![string match clkdelay* [$inst getName]] && ![string match clkbuf_trunk* [$inst getName]]} {
          lappend tree_nets [list $output_net [$inst getName]/Y [$output getAvgXY]]
        }
      }
    }
  }
  set frontier $next
}
if {[llength $tree_nets] < 10} {
  error "[llength $tree_nets] ungated tree nets found"
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc nearest_tree_net {x y target} {
  set best ""
  set best_miss 1e9
  foreach entry $::tree_nets {
    lassign $entry net pin location
    lassign $location found net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > [ord::microns_to_dbu 100]} {
      continue
    }
    set miss [expr {abs($target - [clock_arrival $pin])}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $entry
    }
  }
  if {$best eq ""} {
    error "no ungated tree net within 100 um of ($x, $y)"
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 15.0
set hookups {}
foreach inst $macros {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      lappend arrivals [clock_arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    error "$name: no registers found in its input cones"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]

  # buffer outside the macro edge that holds the clock pin
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 2]}]
  } else {
    set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 1]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [nearest_tree_net $x $y [expr {$target - $buffer_delay}]] source
  [$buffer findITerm A] connect $source
  lappend hookups [list $name $buffer $target $x $y]
}
step hookup_legalize {
  detailed_placement
}

# correction with each buffer's own delay
estimate_parasitics -placement
foreach hookup $hookups {
  lassign $hookup name buffer target x y
  set input [$buffer findITerm A]
  set delay [expr {[clock_arrival $name/clk] - [clock_arrival [$buffer getName]/A]}]
  lassign [nearest_tree_net $x $y [expr {$target - $delay}]] source
  if {$source ne [$input getNet]} {
    $input disconnect
    $input connect $source
  }
}
estimate_parasitics -placement

set channel [open $reports_dir/5_cts_macro_clocks.txt w]
puts $channel [format "%-24s %-36s %9s %9s %9s" macro source drivers_ps macro_ps ahead_ps]
foreach hookup $hookups {
  lassign $hookup name buffer target
  set arrival [clock_arrival $name/clk]
  puts $channel [format "%-24s %-36s %9.1f %9.1f %9.1f" $name \
    [[[$buffer findITerm A] getNet] getName] [expr {$target + $macro_lead}] $arrival \
    [expr {$target + $macro_lead - $arrival}]]
}
close $channel

# scan chains again, each leaf net's flops in one run (see flow/scan.tcl)
source flow/scan.tcl
step scan_restitch {
  unchain_scan
  stitch_scan_chains leaf_order
}

# repair with the tree's latencies
read_tree_constraints
step repair_design {
  estimate_parasitics -placement
  repair_design
}
step repair_timing {
  estimate_parasitics -placement
  repair_setup_and_hold 5 10 40
}
step detailed_placement {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}
check_supply_pins
write_db $out_db

# reports
report_stage 5_cts -placement
write_report $reports_dir/5_cts_clock.txt {
  report_clock_latency -include_internal_latency
  report_clock_skew
}
save_layout_image $reports_dir/5_cts.png 1
write_step_times $reports_dir/5_cts_times.txt
