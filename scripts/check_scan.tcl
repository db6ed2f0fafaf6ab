if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(IN_DB)] || ![file exists $::env(IN_DB)]} {
    puts "FAIL scan: no database (IN_DB)"
    exit 1
  }
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set chain_count 16
set problems {}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CLKBUF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads of a net behind buffers and inverters
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# input port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops and their clocks
# first stages are found by the instance names of the synchronizer wrappers
set scan_flops [dict create]
set first_stages {}
set reset_synchronizers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*[./]stage1([$\[]|$)} $name]} {
    lappend first_stages $inst
  }
  if {[string match SDFH* [$master getName]]} {
    dict set scan_flops $inst [port_behind [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFFASRHQN* [$master getName]]} {
    incr reset_synchronizers
  } else {
    lappend problems "flop $name ([$master getName]) is no scan flop"
  }
}
if {[dict size $scan_flops] == 0} {
  lappend problems "no scan flops"
}
set scan_first_stages [lmap inst $first_stages {
  if {[dict exists $scan_flops $inst]} { set inst } else { continue }
}]
if {$scan_first_stages eq {}} {
  lappend problems "no synchronizer first stage found among the scan flops"
}

# chains from scan_in to scan_out
set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < 15 ? "clk" : "pclk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out port"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set previous_domain $domain
  set order {}
  while {1} {
    set loads [loads_of $net]
    set next {}
    set ends {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend ends [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$next eq {} && $ends eq [list $scan_out]} {
      break
    }
    if {[llength $next] + [llength $ends] != 1} {
      lappend problems "chain $chain branches or breaks after [llength $order] flops (next: [llength $next] scan inputs, ports $ends)"
      break
    }
    if {$ends ne {}} {
      lappend problems "chain $chain ends on $ends"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![dict exists $scan_flops $inst]} {
      lappend problems "chain $chain reaches $name, which is no scan flop"
      break
    }
    if {[dict exists $chain_of $inst]} {
      lappend problems "$name is on chain [dict get $chain_of $inst] and on chain $chain"
      break
    }
    dict set chain_of $inst $chain
    lappend order $inst
    set clock [dict get $scan_flops $inst]
    if {$clock ne $domain} {
      lappend problems "$name on chain $chain is clocked from '$clock', not $domain"
    }
    if {$inst in $scan_first_stages && $clock ne $previous_domain} {
      lappend problems "synchronizer first stage $name takes its scan input from $previous_domain"
    }
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend problems "$name has its SE off scan_en"
    }
    set previous_domain $clock
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths [llength $order]
  if {$order eq {}} {
    lappend problems "chain $chain holds no flop"
  } elseif {[lindex $order end] in $first_stages} {
    lappend problems "chain $chain ends on synchronizer first stage [[lindex $order end] getName]"
  }
  puts [format "chain %2d  %-4s %5d flops" $chain $domain [llength $order]]
}

# every scan flop on a chain
set off_chain {}
dict for {inst clock} $scan_flops {
  if {![dict exists $chain_of $inst]} {
    lappend off_chain [$inst getName]
  }
}
if {$off_chain ne {}} {
  lappend problems "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 2]"
}

# balance of the clk chains
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
  lappend problems "clk chain lengths differ by $spread"
}

puts "scan flops      [dict size $scan_flops], [dict size $chain_of] on chains"
puts "reset synchronizer flops off the chains: $reset_synchronizers"
puts "synchronizer first stages: [llength $first_stages], [llength $scan_first_stages] of them scan flops"
foreach inst $scan_first_stages {
  puts "  [$inst getName] on chain [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : {none}}]"
}
foreach problem [lrange $problems 0 19] {
  puts "problem: $problem"
}
if {[llength $problems] > 20} {
  puts "problem: [expr {[llength $problems] - 20}] more"
}
set result "scan $chain_count chains, clk lengths [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths], pclk [lindex $lengths 15], [llength $problems] problems"
if {$problems ne {}} {
  puts "FAIL $result"
  exit 1
}
puts "PASS $result"
