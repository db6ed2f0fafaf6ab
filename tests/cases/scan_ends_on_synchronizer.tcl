read_db $::env(IN_DB)
set block [ord::get_db_block]

# load of a net that carries the chain on, through buffers, and the flop or
# port that it leads to
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inst]
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set step [chain_step [[$inst findITerm Y] getNet]]
      if {$step ne ""} {
        return [list $iterm [lindex $step 1]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm port]
    }
  }
  return ""
}

# first stage of the request synchronizer
set stage ""
foreach inst [$block getInsts] {
  if {[string match *u_request_sync.stage1* [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "no request synchronizer first stage"
}

# taken out of its chain
lassign [chain_step [[$stage findITerm QN] getNet]] load next
if {$next eq "" || $next eq "port"} {
  error "[$stage getName] is not inside a chain"
}
$load disconnect
$load connect [[$stage findITerm SI] getNet]
[$stage findITerm SI] disconnect

# and put last, after the chain's last flop
set last $next
while {1} {
  lassign [chain_step [[$last findITerm QN] getNet]] load next
  if {$next eq "port"} {
    break
  }
  if {$next eq ""} {
    error "the chain of [$stage getName] breaks at [$last getName]"
  }
  set last $next
}
$load disconnect
[$stage findITerm SI] connect [[$last findITerm QN] getNet]
$load connect [[$stage findITerm QN] getNet]
puts "[$stage getName] moved after [$last getName]"

source scripts/check_scan.tcl
