source flow/settings.tcl
set thread_count 2
set sdc constraints/func.sdc
set ::clock_tree_built 1
set skew_limit 80.0

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists in_db] || ![file exists $in_db]} {
    puts "FAIL skew: no database (IN_DB)"
    exit 1
  }
  load_design
} else {
  read_libraries
  read_constraints
  source $rc_script
}
set block [ord::get_db_block]

# parasitics
# without a SPEF the clock wires are estimated as M5, the middle of the
# tree's M4 to M7, because the platform's figure for them is about 2.7 times
# M5's resistance
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL skew: no SPEF $::env(SPEF)"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics "from $::env(SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock tree present
# with ideal clock nets every arrival is near zero and the skew means nothing
set repeaters 0
set nets [list [[$block findBTerm clk] getNet]]
while {$nets ne {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
      incr repeaters
    } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clk tree: $repeaters buffers and inverters, parasitics $parasitics"
if {$repeaters == 0} {
  puts "FAIL skew: no clock tree on clk"
  exit 1
}

# clock pins of flops and macros
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend sinks [list macro $inst [$inst getName]/[$mterm getName]]
      }
    }
  } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    lappend sinks [list flop $inst [$inst getName]/CLK]
  }
}

# arrivals are read as ps
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3} {
  puts "FAIL skew: the time unit is not 1 ps"
  exit 1
}

# late arrivals of the rising clock edge, with the constraints' derates, read
# per corner from report_arrival lines such as "(clk ^) r 494.269:561.602 f ---:---"
set arrival [dict create]
set problems {}
foreach corner $corners {
  foreach sink $sinks {
    lassign $sink kind inst name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend problems "no pin $name"
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set clocks [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) } $text]
    if {[llength $clocks] != 4} {
      lappend problems "$name has [expr {[llength $clocks] / 4}] rising clock arrivals at $corner"
      continue
    }
    lassign $clocks -> clock early late
    dict set arrival $corner $inst [list $clock $kind $late]
  }
}
if {$problems ne {}} {
  foreach problem [lrange $problems 0 9] {
    puts "problem: $problem"
  }
  puts "FAIL skew: [llength $problems] clock pins not measured"
  exit 1
}

proc statistics {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# insertion and skew per corner
set worst 0.0
set summary {}
puts [format "%-6s %-5s %-14s %6s %8s %8s %8s %8s" corner clock sinks count min mean max skew]
foreach corner $corners {
  set groups [dict create]
  set earliest {}
  set latest {}
  dict for {inst entry} [dict get $arrival $corner] {
    lassign $entry clock kind late
    dict lappend groups "$clock $kind" $late
    if {$clock ne "clk"} {
      continue
    }
    dict lappend groups "clk all" $late
    if {$earliest eq {} || $late < [lindex $earliest 1]} {
      set earliest [list [$inst getName] $late]
    }
    if {$latest eq {} || $late > [lindex $latest 1]} {
      set latest [list [$inst getName] $late]
    }
  }
  foreach {key label} {{clk flop} {flops} {clk macro} {macros} {clk all} {flops, macros} {pclk flop} {flops}} {
    if {![dict exists $groups $key]} {
      puts "FAIL skew: no [lindex $key 0] [lindex $key 1] arrivals at $corner"
      exit 1
    }
    set values [dict get $groups $key]
    lassign [statistics $values] minimum mean maximum skew
    puts [format "%-6s %-5s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner [lindex $key 0] $label \
      [llength $values] $minimum $mean $maximum $skew]
    if {$key eq "clk all"} {
      set worst [expr {max($worst, $skew)}]
      lappend summary [format "%s %.1f ps" $corner $skew]
    }
  }
  puts [format "%-6s clk   earliest %s at %.1f ps, latest %s at %.1f ps" $corner {*}$earliest {*}$latest]
}
if {[llength [dict get $groups {clk macro}]] != 12} {
  puts "FAIL skew: [llength [dict get $groups {clk macro}]] macro clock pins on clk, not 12"
  exit 1
}

# macro clock lead
# the macros are clocked ahead of the flops that drive their inputs, so
# their hold needs fewer buffers
set macro_drivers [dict create]
foreach sink $sinks {
  lassign $sink kind inst name
  if {$kind ne "macro"} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set drivers {}
  set first [dict get $arrival [lindex $corners 0]]
  foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set driver [sta::sta_to_db_inst $cell]
    if {$driver ne "NULL" && [dict exists $first $driver]
        && [lrange [dict get $first $driver] 0 1] eq {clk flop}} {
      lappend drivers $driver
    }
  }
  if {$drivers eq {}} {
    puts "FAIL skew: no clk flop drives [$inst getName]"
    exit 1
  }
  dict set macro_drivers $inst $drivers
}
foreach corner $corners {
  dict for {inst drivers} $macro_drivers {
    set macro_late [lindex [dict get $arrival $corner $inst] 2]
    set mean [lindex [statistics [lmap driver $drivers { lindex [dict get $arrival $corner $driver] 2 }]] 1]
    puts [format "%-6s %-28s clock %7.1f ps, %4d driving flops at mean %7.1f ps, ahead by %6.1f ps" \
      $corner [$inst getName] $macro_late [llength $drivers] $mean [expr {$mean - $macro_late}]]
  }
}

set result [format "skew clk flops and macros %s (limit %.0f ps), late arrivals, %s" \
  [join $summary ", "] $skew_limit $parasitics]
if {$worst > $skew_limit} {
  puts "FAIL $result"
  exit 1
}
puts "PASS $result"
