read_db $::env(IN_DB)
set block [ord::get_db_block]

# a flop whose clock comes from clk through tree buffers and gates
set flop ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set buffers 0
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      incr buffers
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$buffers > 0 && $net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no flop behind the clk tree"
}

# its clock pin behind eight delay cells
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$flop getLocation] x y
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $master skew_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block skew_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$flop getName] clocked through 8 HB4xp67 cells"

source scripts/check_skew.tcl
