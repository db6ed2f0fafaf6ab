set scan_chains_core 15

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# input port behind a pin, through buffers, inverters and clock gates
proc port_behind {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# reset synchronizer flops are the only ones with an asynchronous reset, and
# the only ones that are not swapped.
proc is_reset_synchronizer {inst} {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[port_behind [$inst findITerm RESETN]] ni {rst_n presetn}} {
    error "[$inst getName] has an asynchronous reset but is no reset synchronizer"
  }
  return 1
}

# buffer that drives scan_out[chain]
proc scan_out_buffer {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_reset_synchronizer $inst]} {
      if {[is_flop $inst]} {
        incr kept
      }
      continue
    }
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
      error "flop $name ($master_name) has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$flavor for $name"
    }

    # odb swaps only between masters with the same pins, so the scan flop is
    # a new instance that takes over the nets and the name
    set scan [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    if {![$scan rename $name]} {
      error "could not give the scan flop its name $name"
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept reset synchronizer flops kept"

  # the RTL ties scan_out low. Each port gets a buffer with a free input now,
  # so that stitching after placement only connects instance pins.
  set buffer_master [$db findMaster [regsub {^TIELOx1} [lindex $::tie_low 0] BUFx2]]
  for {set chain 0} {$chain < $::scan_chains_core + 1} {incr chain} {
    set net [port_net "scan_out\[$chain\]"]
    set driver [scan_out_buffer $chain]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] disconnect
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan_out\[$chain\] shares its net with [[$iterm getInst] getName]"
      }
    }
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $net
  }

  # tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# synchronizer first stages are recognised by a data input fed from a register
# of the other clock. No chain may end on one.
proc is_first_stage {inst domain domains} {
  foreach from [get_fanin -to [get_pins [$inst getName]/D] -flat -only_cells -startpoints_only] {
    set source [[ord::get_db_block] findInst [get_full_name $from]]
    if {$source ne "NULL" && [dict exists $domains $source]
        && [dict get $domains $source] ne $domain} {
      return 1
    }
  }
  return 0
}

# flops in serpentine order across horizontal strips
proc serpentine {flops strip_count} {
  set flops [lsort -real -index 2 $flops]
  set per_strip [expr {int(ceil(double([llength $flops]) / $strip_count))}]
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set members [lrange $flops [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set members [lsort -real -index 1 $members]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

# split into parts of equal count by alternate cuts in x and y
proc bisect {flops parts axis} {
  if {$parts == 1} {
    return [list $flops]
  }
  set west_parts [expr {$parts / 2}]
  set flops [lsort -real -index $axis $flops]
  set cut [expr {int(round(double([llength $flops]) * $west_parts / $parts))}]
  set next [expr {$axis == 1 ? 2 : 1}]
  return [concat \
    [bisect [lrange $flops 0 [expr {$cut - 1}]] $west_parts $next] \
    [bisect [lrange $flops $cut end] [expr {$parts - $west_parts}] $next]]
}

proc stitch_chain {chain flops domain domains} {
  set block [ord::get_db_block]
  set insts [lmap flop $flops { lindex $flop 0 }]

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $insts] - 1}]
  while {$last > 0 && [is_first_stage [lindex $insts $last] $domain $domains]} {
    incr last -1
  }
  if {$last < 0 || [is_first_stage [lindex $insts $last] $domain $domains]} {
    error "scan chain $chain has no flop to end on"
  }
  if {$last != [llength $insts] - 1} {
    set tail [lindex $insts $last]
    set insts [concat [lreplace $insts $last $last] [list $tail]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]__qn]
      [$inst findITerm QN] connect $previous
    }
  }

  [[scan_out_buffer $chain] findITerm A] connect $previous
  return [llength $insts]
}

# order is serpentine_order at placement and leaf_order after the tree
proc stitch_scan_chains {{order serpentine_order}} {
  global scan_chains_core
  set block [ord::get_db_block]
  set domains [dict create]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [port_behind [$inst findITerm CLK]]
    dict set domains $inst $root
    lassign [$inst getLocation] x y
    switch $root {
      clk { lappend core [list $inst $x $y] }
      pclk { lappend apb [list $inst $x $y] }
      default { error "scan flop [$inst getName] is clocked from '$root'" }
    }
  }
  if {[llength $core] < $scan_chains_core || $apb eq {}} {
    error "scan: [llength $core] flops on clk and [llength $apb] on pclk"
  }

  # core chains in compact regions of equal count, numbered west to east
  set regions [bisect $core $scan_chains_core 1]
  set regions [lsort -real -index 0 [lmap region $regions {
    set sum 0.0
    foreach flop $region {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    list [expr {$sum / [llength $region]}] $region
  }]]
  # about sqrt(n / 3) strips keep the mean step between neighbours shortest
  # for n flops spread evenly over a square.
  set lengths {}
  set chain 0
  foreach region $regions {
    lappend lengths [stitch_chain $chain [$order [lindex $region 1]] clk $domains]
    incr chain
  }
  lappend lengths [stitch_chain $chain [$order $apb] pclk $domains]
  puts "scan: chain lengths $lengths"
}

# --- chains again after the clock tree ---
# Stitched by location alone, nearly every hop of a chain joins flops on
# different leaf nets of the tree, whose arrivals differ by up to the tree's
# skew: run 05 put about 11,400 hold buffers on scan inputs. After the tree the
# chains are taken apart and stitched again over the same regions, with the
# flops of each leaf net in one run, so that only the hops between leaf nets
# see the skew between branches.

# every scan input and scan_out buffer off its chain; buffers and inverters
# left without loads go, with their nets
proc unchain_scan {} {
  global scan_chains_core
  set block [ord::get_db_block]
  set freed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    if {$net ne "NULL"} {
      $scan_in disconnect
      lappend freed $net
    }
  }
  for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
    set input [[scan_out_buffer $chain] findITerm A]
    set net [$input getNet]
    if {$net ne "NULL"} {
      $input disconnect
      lappend freed $net
    }
  }
  set removed 0
  while {$freed ne {}} {
    set next {}
    foreach net [lsort -unique $freed] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input_net ne "NULL"} {
        lappend next $input_net
      }
    }
    set freed $next
  }
  puts "scan: chains taken apart, $removed buffers on scan paths removed"
}

# the flops of each leaf net together: the leaf nets in serpentine order of
# their centres, and within one the nearest flop next
proc leaf_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $flop
  }
  set centres {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend centres [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set strips [expr {max(1, int(sqrt([llength $centres] / 3.0)))}]
  set order {}
  set x ""
  foreach group [serpentine $centres $strips] {
    set members [lindex $group 0]
    if {$x eq ""} {
      lassign [lindex [lsort -real -index 1 $members] 0] first x y
    }
    while {$members ne {}} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach flop $members {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      lassign $flop first x y
    }
  }
  return $order
}

proc serpentine_order {flops} {
  return [serpentine $flops [expr {max(1, int(sqrt([llength $flops] / 3.0)))}]]
}
