source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# the trace needs only the pins in LEF, so no Liberty is read
suppress_message ORD 2011
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# scan inputs and ports that a net reaches through repeaters, each with the
# number of inverters on the way
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {$pending ne {}} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list $iterm $inversions]
      } elseif {[is_repeater $inst]} {
        set step [expr {$inversions + [is_inverter $inst]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $step]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm $inversions]
      }
    }
  }
  return $loads
}

# clock port behind a pin, through repeaters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "none"
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set summary [open $::env(CHAINS) w]
set members [open $::env(MEMBERS) w]
set on_chain [dict create]
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  while {1} {
    set loads [scan_loads $net]
    set next [lmap load $loads {
      if {[string match *dbITerm* [lindex $load 0]]} { set load } else { continue }
    }]
    set ends [lmap load $loads {
      if {[string match *dbBTerm* [lindex $load 0]] && [[lindex $load 0] getName] eq "scan_out\[$chain\]"} { set load } else { continue }
    }]
    if {[llength $ends] == 1 && $next eq {}} {
      incr inversions [lindex $ends 0 1]
      break
    }
    if {[llength $next] != 1 || $ends ne {}} {
      lappend problems "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $next 0] scan_input hops
    set inst [$scan_input getInst]
    if {[dict exists $on_chain $inst]} {
      lappend problems "chain $chain loops back to [$inst getName]"
      break
    }
    dict set on_chain $inst $chain
    incr length
    incr inversions $hops
    puts $members "$chain $length [$inst getName]"

    # a flop with only QN inverts the data it shifts
    set output [$inst findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain ends in the open at [$inst getName]"
      break
    }
    dict set clocks [clock_root [$inst findITerm CLK]] 1
  }
  puts $summary "$chain $length [expr {$inversions % 2}] [join [dict keys $clocks] ,]"
}
close $summary
close $members

set off_chain 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $inst]} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  lappend problems "$off_chain scan flops on no chain"
}
foreach problem $problems {
  puts "problem: $problem"
}
puts "chains: $chain_count traced, [dict size $on_chain] scan flops on them, [llength $problems] problems"
if {$problems ne {}} {
  exit 1
}
