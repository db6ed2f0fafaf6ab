source flow/late.tcl

# ECO on the routed database: threshold flavour swaps only.
#
# A detailed_route on a routed database routes every net again from its
# guides, at the cost of a first pass (about an hour here), so an ECO that
# adds or moves cells costs a full route. This one changes only the
# threshold flavour of cells in place. The kit's LVT and SLVT twins have the
# same outline, pins and obstructions in their LEFs, apart from the implant
# layer, so every wire stays valid and the GDS only changes its implants.
#
# - slew: the driver of each net over its slew limit goes to SLVT;
# - setup: every cell on a path with less than 5 ps of setup slack at SS
#   goes to SLVT, round by round, clock tree cells excepted, so that the tree
#   and its skew stay as built;
# - hold: a swapped cell on a path that then misses hold goes back to LVT;
#   on a path that still misses hold, one buffer, hold cell or flop at a
#   time goes from LVT to its RVT twin (the buffer and flop libraries are
#   read in RVT too), and back again if that makes a path miss setup.
# Cells are never added, moved or resized, and the stage checks that.
#
# The stage times the layout as sign-off does. The cut layers get the
# platform's via resistances (setRC.tcl) before the extraction, since the
# kit's technology LEF gives them none, and the constraints are read after
# it: the port budgets' at_mean_arrival takes its -reference_pin when the SDC
# is read, and without parasitics it took a register 13.6 ps early on run 10,
# which hid a setup miss of 5.8 ps on ls_req_pc paths from this stage.

set ::clock_tree_built 1
read_libraries
read_db $in_db
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set reports_dir $reports
set step_times {}
set block [ord::get_db_block]

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks $corner [format %.1f [corner_slack $corner max]] \
      [format %.1f [corner_slack $corner min]]
  }
  return $slacks
}

# the SLVT twin of an LVT master, or "" when it has none
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# clock tree cells, clock gates and macros keep their masters
proc on_clock_tree {inst} {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the RVT twin of an LVT buffer, inverter, hold cell or flop, or ""
proc rvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(BUF|HB|INV|SDFH|DFFH)} $name] || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set swaps [dict create]
proc swap_to {inst master_name} {
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  replace_cell [get_cells [$inst getName]] $lib_cell
}
proc swap_up {inst} {
  if {[on_clock_tree $inst]} {
    return 0
  }
  set twin [slvt_twin [$inst getMaster]]
  if {$twin eq ""} {
    return 0
  }
  dict set ::swaps [$inst getName] [list [[$inst getMaster] getName] $twin]
  swap_to $inst $twin
  return 1
}

# the database instance of a timing pin, or "" for a port
proc pin_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match *dbITerm $iterm]} {
    return ""
  }
  return [$iterm getInst]
}

proc swap_down {inst} {
  if {[on_clock_tree $inst] || [dict exists $::swaps [$inst getName]]} {
    return 0
  }
  set twin [rvt_twin [$inst getMaster]]
  if {$twin eq ""} {
    return 0
  }
  dict set ::swaps [$inst getName] [list [[$inst getMaster] getName] $twin]
  swap_to $inst $twin
  return 1
}

# instances of a path's points, in path order
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set inst [pin_inst [get_property $point pin]]
    if {$inst ne "" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# the placement before the stage, to check that nothing moves
set before_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [$master getWidth] [$master getHeight]]
}

step extract_before {
  extract_routed_parasitics
}
read_constraints
source $rc_script
set_dont_use $dont_use
set_late_parasitics
free_test_ports
set channel [open $reports_dir/6_2_eco_slack.txt w]
puts $channel "before: [worst_slacks] (corner, worst setup, worst hold in ps)"
puts $channel "before: slew misses [sta::max_slew_violation_count],\
  capacitance misses [sta::max_capacitance_violation_count]"

# slew: drivers of the nets whose pins are over their limit
step slew {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [pin_inst $driver]
      if {$inst ne ""} {
        incr drivers [swap_up $inst]
      }
    }
  }
  puts "slew: $drivers drivers to SLVT"
}

# setup, round by round on the paths that still miss, with 5 ps to spare (ps)
set setup_margin 5
step setup {
  for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes SS -slack_max $::setup_margin \
      -group_path_count 1000 -endpoint_path_count 1]
    if {$paths eq ""} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach inst [path_insts $path] {
        incr changed [swap_up $inst]
      }
    }
    puts "setup round $round: [llength $paths] endpoints under the margin, $changed cells to SLVT"
    if {$changed == 0} {
      break
    }
  }
}

# hold: a swapped cell on a path that misses hold goes back, and paths with
# less than 2 ps to spare get slower cells, since this stage's slack has come
# within 0.1 ps of sign-off's but not closer (ps)
set hold_margin 2
step hold {
  for {set round 1} {$round <= 4} {incr round} {
    set reverted 0
    foreach corner $::corners {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
        foreach inst [path_insts $path] {
          set name [$inst getName]
          if {[dict exists $swaps $name]} {
            swap_to $inst [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            incr reverted
          }
        }
      }
    }
    puts "hold round $round: $reverted cells back to LVT"
    if {$reverted == 0} {
      break
    }
  }
  for {set round 1} {$round <= 6} {incr round} {
    set slowed 0
    foreach corner $::corners {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        foreach inst [path_insts $path] {
          if {[swap_down $inst]} {
            incr slowed
            break
          }
        }
      }
    }
    puts "hold round $round: $slowed buffers to RVT"
    if {$slowed == 0} {
      break
    }
  }
  set restored 0
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach inst [path_insts $path] {
      set name [$inst getName]
      if {[dict exists $swaps $name] && [string match *_R [lindex [dict get $swaps $name] 1]]} {
        swap_to $inst [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        incr restored
      }
    }
  }
  puts "hold: $restored RVT buffers back to LVT for setup"
}

# Extraction drops the router's patches from the loaded database, so the
# swaps go into a fresh copy of the routed database, which is written.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $in_db
set fresh_block [[$fresh getChip] getBlock]
dict for {name masters} $swaps {
  set inst [$fresh_block findInst $name]
  set master [$fresh findMaster [lindex $masters 1]]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne [lindex $masters 0]} {
    error "cannot swap $name to [lindex $masters 1] in the routed database"
  }
  $inst swapMaster $master
}

# nothing added, removed, moved or resized, in either database
set problems {}
foreach check_block [list $block $fresh_block] {
  foreach inst [$check_block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before_cells $name]} {
      lappend problems "$name added"
    } elseif {[dict get $before_cells $name] ne [list [$inst getLocation] [$inst getOrient] \
                [$master getWidth] [$master getHeight]]} {
      lappend problems "$name moved or resized"
    }
  }
  if {[llength [$check_block getInsts]] != [dict size $before_cells]} {
    lappend problems "cell count changed"
  }
}
if {$problems ne {}} {
  error "the ECO changed the placement: [lrange $problems 0 9]"
}
odb::write_db $fresh $out_db

puts $channel "after: [worst_slacks]"
puts $channel "after: slew misses [sta::max_slew_violation_count],\
  capacitance misses [sta::max_capacitance_violation_count]"
puts $channel "cells swapped: [dict size $swaps]"
dict for {name masters} $swaps {
  puts $channel "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
close $channel

report_stage 6_2_eco -extracted
write_step_times $reports_dir/6_2_eco_times.txt
