# Lock order, on top of way disable (eco/lock_order.patch). The core domain
# decides a BIST start, and keeps a WAY_OFF value, only while it is unlocked
# itself, because LOCKED on pclk lags it. Sourced by eco/way_disable.tcl
# after its own gates, whose procs and nets it uses.

# core state
set locked_now [gate INVx1 A [qn {core_locked$_SDFF_PN1_}] Y -]
set unlocked [gate NOR2x1 A $core_in_reset B $locked_now Y -]
set core_running [gate INVx1 A $core_in_reset Y -]

# start: ls_req_ready low from run_begin, BIST a cycle later if unlocked
set run_sync_n [qn {u_apb_regs.run_request_sync$_DFF_P_}]
set run_seen [gate INVx1 A [qn {u_apb_regs.run_request_seen$_DFF_P_}] Y -]
set run_begin [gate NOR2x1 A $run_sync_n B $run_seen Y -]
set check_next [gate AND2x2 A $run_begin B $core_running Y -]
set check [gate INVx1 A [flop {u_apb_regs.run_check$_SDFF_PN0_} $check_next] Y -]

set iterm [[instance {bist_start$_SDFF_PN0_}] findITerm D]
set next [new_net]
reconnect $iterm $next
gate AND2x2 A $check B $unlocked Y $next

# a refused start is answered at once, as in a reset
set iterm [[instance {u_apb_regs.result_ready$_DFF_P_}] findITerm D]
set old [$iterm getNet]
set refused_start [gate AND3x1 A [gate INVx1 A $run_sync_n Y -] B $check C $locked_now Y -]
set next [new_net]
reconnect $iterm $next
gate OR2x2 A $old B $refused_start Y $next

set iterm [[instance {u_pipe.ready_q$_SDFF_PN0_}] findITerm D]
set old [$iterm getNet]
set next [new_net]
reconnect $iterm $next
gate AND2x2 A $old B [gate NOR2x1 A $run_begin B $check Y -] Y $next

# way disable: an accepted write is a one-cycle pulse
set pulse [instance {u_apb_regs.u_way_off_request_sync.d$_SDFFE_PN0P_}]
set old_name [$pulse getName]
$pulse rename [escaped {u_apb_regs.u_way_off_request_sync.d$_SDFF_PN0_}]
lset added [lsearch -exact $added $old_name] [$pulse getName]
lset apb_cells [lsearch -exact $apb_cells $old_name] [$pulse getName]
reconnect [[[driver $requested_next] getInst] findITerm B] $store

# the value that the core domain keeps, copied as the pulse arrives
set take_gate [[driver $take_n] getInst]
set way_request [[$take_gate findITerm B] getNet]
set seen [gate INVx1 A [flop {u_apb_regs.way_off_seen$_DFF_P_} $way_request] Y -]
set arrived [gate NOR2x1 A $request_sync_n B $seen Y -]
set keep [gate AND2x2 A $arrived B $unlocked Y -]
set keep_n [gate INVx1 A $keep Y -]

set valid_next [new_net]
set valid_n [flop {u_apb_regs.way_off_staged_valid$_SDFFE_PN0P_} $valid_next]
gate AND2x2 A [gate INVx1 A $released_n Y -] B [gate NAND2x1 A $keep_n B $valid_n Y -] Y $valid_next
reconnect [$take_gate findITerm B] [gate INVx1 A $valid_n Y -]

# the sweep takes the kept value in place of the pending one
set staged {}
foreach bit {0 1 2 3} {
  set held [new_net]
  set value [gate INVx1 A [flop "u_apb_regs.way_off_staged\[$bit\]\$_DFFE_PP_" $held] Y -]
  gate AO22x1 A1 $keep A2 [gate INVx1 A [lindex $pending_n $bit] Y -] B1 $keep_n B2 $value Y $held
  lappend staged $value
}
foreach iterm [$take_n getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "B1"} {
    continue
  }
  set mux [$iterm getInst]
  set pending_value [[$mux findITerm A2] getNet]
  set bit [lsearch -exact $pending_n [[[[driver $pending_value] getInst] findITerm A] getNet]]
  if {$bit < 0} {
    error "eco: [$mux getName] does not take a pending bit"
  }
  reconnect [$mux findITerm A2] [lindex $staged $bit]
}
