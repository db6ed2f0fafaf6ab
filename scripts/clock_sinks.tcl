# every clock pin of a tree database with its late arrival and slew at SS
# (placement estimate, clock wires as M5), its leaf driver, the first clock
# gate above it and its depth; usage: IN_DB=... SDC=... OUT_TSV=... openroad scripts/clock_sinks.tcl
source flow/late.tcl
set corners SS
load_tree_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set out [open $::env(OUT_TSV) w]
puts $out "sink\tkind\tarrival\tslew\tleaf_driver\tgate\tdepth\tx\ty"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    set kind macro
  } else {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    set kind flop
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }

  # walk up to the root
  set gate ""
  set leaf ""
  set depth 0
  while {$depth < 40} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$driver_inst getName]
    }
    if {$gate eq "" && [string match ICG* [[$driver_inst getMaster] getName]]} {
      set gate [$driver_inst getName]
      set net [[$driver_inst findITerm CLK] getNet]
    } else {
      set net [[$driver_inst findITerm A] getNet]
    }
    incr depth
    if {$net eq "NULL"} {
      break
    }
  }

  set name [$inst getName]/[[$pin getMTerm] getName]
  set sta_pin [get_pins $name]
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%s\t%s\t%d\t%.2f\t%.2f" $name $kind \
    [get_property $sta_pin arrival_max_rise] [get_property $sta_pin slew_max_rise] \
    $leaf $gate $depth [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out
