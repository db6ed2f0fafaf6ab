source flow/late.tcl
source flow/scan.tcl

# Way disable, as a netlist patch of release 1.0's routed database
# (6_2_eco.odb). Gates and flops are added by hand and named as synthesis
# names them in the patched RTL's netlist, so that equivalence pairs the new
# registers. Cells of release 1.0 keep their places; only new cells are
# legalised. The wires of every net whose pins change are removed and the
# nets are routed globally; eco/route.mk then routes them in detail with the
# other nets held (flow/patch_route.py).
#
# Parasitics of the unchanged nets come from the start database's extraction
# (ECO_SPEF); new and changed nets are estimated from placement.

set reports_dir $reports
set step_times {}
set nets_file $::env(ECO_NETS)
set channel [open $reports_dir/eco.txt w]

set ::clock_tree_built 1
read_libraries
read_db $in_db
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
source $rc_script
set_dont_use $dont_use
set_late_parasitics
free_test_ports
global_route -start_incremental

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks $corner [format %.1f [corner_slack $corner max]] \
      [format %.1f [corner_slack $corner min]]
  }
  return $slacks
}
puts $channel "before: [worst_slacks] (corner, worst setup, worst hold in ps)"

# each cell's master, place and status; each net's pins
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [cell_table]
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# --- lookups ---
# Names with brackets are stored escaped, as synthesis wrote them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# the timer's pin of a cell's pin; the stored name's escapes match the
# brackets of the timer's name
proc sta_pin {inst pin} {
  set pins [get_pins -quiet [$inst getName]/$pin]
  if {[llength $pins] != 1} {
    error "eco: the timer has [llength $pins] pins for [$inst getName]/$pin"
  }
  return $pins
}

# an input port's net after its port buffer, if it has one
proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $port]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] == 0} {
    # A port that release 1.0 does not read has no port buffer. Sign-off's
    # electrical check wants one between a port and logic, so the new logic
    # reads the port through a buffer placed at the pin, which the legaliser
    # then moves to the nearest free site.
    set name eco_port_buffer_[incr ::eco_index]
    set buffered [cell BUFx2_ASAP7_75t_L $name A $net Y -]
    set buffer [$block findInst $name]
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $buffered
  }
  error "eco: port $port has [llength $loads] loads and no single port buffer"
}
# the logic loads of a net, through buffers
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
# back through buffers to the net that logic drives
proc source_net {net} {
  while {[set iterm [driver $net]] ne "NULL" && [is_buffer [$iterm getInst]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return $net
}

# --- new cells ---
set added {}
set eco_index 0
proc new_net {} {
  global eco_index
  incr eco_index
  return [odb::dbNet_create [ord::get_db_block] eco_net_$eco_index]
}
# a cell and its connections; an output given as "-" gets a new net
proc cell {master name args} {
  global added
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $library_cell [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name of $master not created"
  }
  set output NULL
  foreach {pin net} $args {
    if {$net eq "-"} {
      set net [new_net]
      set output $net
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added [$inst getName]
  return $output
}
proc gate {master args} {
  global eco_index
  return [cell ${master}_ASAP7_75t_L eco_cell_[incr eco_index] {*}$args]
}
# a flop stores D and drives its inverse on QN
proc flop {name d} {
  set qn [new_net]
  cell SDFHx1_ASAP7_75t_L $name D $d QN $qn
  return $qn
}
# move a pin to a new net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# --- existing signals ---
# registers drive the inverse of their value on QN
proc qn {name} {
  return [pin_net $name QN]
}
set psel [input_net apb_psel]
set penable [input_net apb_penable]
set pwdata {}
foreach bit {0 1 2 3} {
  lappend pwdata [input_net "apb_pwdata\[$bit\]"]
}
set ready_n [qn {u_apb_regs.ready$_SDFF_PN0_}]
set write_n [qn {u_apb_regs.setup_write$_DFFE_PP_}]
set address_n {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  lappend address_n [qn "u_apb_regs.setup_addr\[$bit\]\$_DFFE_PP_"]
}
set apb_in_reset [qn {preset_sync_n$_DFF_PN0_}]
set core_in_reset [qn {rst_sync_n$_DFF_PN0_}]
set sweep_count_n {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend sweep_count_n [qn "predictor_clear_pair\[$bit\]\$_SDFFE_PN0P_"]
}
set sweeping_n [qn {predictor_clear$_DFF_P_}]

# --- apb side (pclk) ---
set apb_first [llength $added]
set access [gate AND3x1 A $psel B $penable C $ready_n Y -]
set high_zero [gate AND4x1 A [lindex $address_n 4] B [lindex $address_n 5] C [lindex $address_n 6] \
  D [lindex $address_n 7] Y -]
set top_zero [gate AND4x1 A [lindex $address_n 8] B [lindex $address_n 9] C [lindex $address_n 10] \
  D [lindex $address_n 11] Y -]
set word_three [gate NOR2x1 A [lindex $address_n 2] B [lindex $address_n 3] Y -]
set way_off_address [gate AND5x1 A $high_zero B $top_zero C $word_three D [lindex $address_n 0] \
  E [lindex $address_n 1] Y -]
set write [gate INVx1 A $write_n Y -]
set preset [gate INVx1 A $apb_in_reset Y -]
set locked [gate NAND3x1 A [qn {u_apb_regs.core_locked_sync$_DFF_P_}] B [qn {u_apb_regs.run_request$_SDFFE_PN0P_}] \
  C [qn {u_apb_regs.result_ready_sync$_DFF_P_}] Y -]
set all_off [gate AND4x1 A [lindex $pwdata 0] B [lindex $pwdata 1] C [lindex $pwdata 2] D [lindex $pwdata 3] Y -]
set accepted [gate NOR2x1 A $locked B $all_off Y -]
set refused [gate INVx1 A $accepted Y -]
set store [gate AND4x1 A $access B $way_off_address C $write D $accepted Y -]
set store_n [gate INVx1 A $store Y -]

# pending value and request
set pending_n {}
foreach bit {0 1 2 3} {
  set name "u_apb_regs.way_off_pending\[$bit\]\$_DFFE_PP_"
  set held [new_net]
  set value_n [flop $name $held]
  set value [gate INVx1 A $value_n Y -]
  gate AO22x1 A1 $store A2 [lindex $pwdata $bit] B1 $store_n B2 $value Y $held
  lappend pending_n $value_n
}
set requested_next [new_net]
set requested_n [flop {u_apb_regs.u_way_off_request_sync.d$_SDFFE_PN0P_} $requested_next]
set requested_or [gate NAND2x1 A $store_n B $requested_n Y -]
gate AND2x2 A $preset B $requested_or Y $requested_next
set requested [gate INVx1 A $requested_n Y -]

# read data and error response
set read_n [gate INVx1 A [gate AND4x1 A $access B $write_n C $way_off_address D $preset Y -] Y -]
foreach bit {0 1 2 3} {
  set iterm [[instance "apb_prdata\[$bit\]\$_SDFFE_PN0P_"] findITerm D]
  set old [$iterm getNet]
  set mask_read_n [set read_back_n($bit) [new_net]]
  set bit_read [gate NOR2x1 A $read_n B $mask_read_n Y -]
  set next [new_net]
  reconnect $iterm $next
  gate OR2x2 A $old B $bit_read Y $next
}
set iterm [[instance {apb_pslverr$_SDFF_PN0_}] findITerm D]
set old [$iterm getNet]
set other_address [gate INVx1 A $way_off_address Y -]
set write_refused [gate AND2x2 A $write B $refused Y -]
set kept [gate OR2x2 A $other_address B $write_refused Y -]
set next [new_net]
reconnect $iterm $next
gate AND2x2 A $old B $kept Y $next

set apb_cells [lrange $added $apb_first end]

# --- core side (clk) ---
set low [gate NOR3x1 A [lindex $sweep_count_n 0] B [lindex $sweep_count_n 1] C [lindex $sweep_count_n 2] Y -]
set middle [gate NOR3x1 A [lindex $sweep_count_n 3] B [lindex $sweep_count_n 4] C [lindex $sweep_count_n 5] Y -]
set high [gate NOR3x1 A [lindex $sweep_count_n 6] B [lindex $sweep_count_n 7] C $sweeping_n Y -]
set sweep_end [gate AND3x1 A $low B $middle C $high Y -]

set request_stage [new_net]
set request_stage_n [flop {u_apb_regs.u_way_off_request_sync.stage1$_DFF_P_} $requested]
gate INVx1 A $request_stage_n Y $request_stage
set request_sync_n [flop {u_apb_regs.u_way_off_request_sync.q$_DFF_P_} $request_stage]

set reset_stage [new_net]
set reset_stage_n [flop {u_apb_regs.u_apb_reset_released_sync.stage1$_DFF_P_} $preset]
gate INVx1 A $reset_stage_n Y $reset_stage
set released_n [flop {u_apb_regs.apb_reset_released$_DFF_P_} $reset_stage]

# cleared only while both domains are in reset
set clear [gate AND2x2 A $core_in_reset B $released_n Y -]
set take_n [gate NAND2x1 A $sweep_end B [gate INVx1 A $request_sync_n Y -] Y -]
set take [gate INVx1 A $take_n Y -]
set way_on {}
set way_off {}
foreach bit {0 1 2 3} {
  set next [new_net]
  set on [flop "u_apb_regs.u_way_off_read_sync.d\[$bit\]\$_SDFFE_PP0P_" $next]
  set off [gate INVx1 A $on Y -]
  set kept [gate AO22x1 A1 $take B1 $take_n A2 [gate INVx1 A [lindex $pending_n $bit] Y -] B2 $off Y -]
  gate NOR2x1 A $clear B [gate INVx1 A $kept Y -] Y $next
  lappend way_on $on
  lappend way_off $off

  # read back through a two-flop synchronizer
  set stage [new_net]
  set first [llength $added]
  set stage_n [flop "u_apb_regs.u_way_off_read_sync.stage1\[$bit\]\$_DFF_P_" $off]
  gate INVx1 A $stage_n Y $stage
  set q_n [flop "u_apb_regs.u_way_off_read_sync.q\[$bit\]\$_DFF_P_" $stage]
  lappend apb_cells {*}[lrange $added $first end]
  # the read data gates take the synchronized bit inverted, as the flop gives it
  foreach iterm [$read_back_n($bit) getITerms] {
    reconnect $iterm $q_n
  }
  odb::dbNet_destroy $read_back_n($bit)
}

# --- tag compare and victim choice (clk) ---
# Loads that keep the old net are named by a test; a buffer whose loads all
# move is moved as a whole.
proc split_loads {net target keeps} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [leaf_loads [[$inst findITerm Y] getNet]]
      set kept [llength [lmap load $loads { if {[{*}$keeps $load]} { set load } else { continue } }]]
      if {$kept == 0} {
        reconnect $iterm $target
      } elseif {$kept < [llength $loads]} {
        split_loads [[$inst findITerm Y] getNet] $target $keeps
      }
    } elseif {![{*}$keeps $iterm]} {
      reconnect $iterm $target
    }
  }
}

# the bist compare keeps the raw valid bit
proc feeds_bist_only {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set ends [get_fanout -from [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] -endpoints_only -flat -only_cells]
  if {$ends eq ""} {
    error "eco: $name reaches no register"
  }
  foreach end $ends {
    if {![string match {*bist_mismatch*} [get_full_name $end]]} {
      return 0
    }
  }
  return 1
}
set valid_moved {}
foreach way {0 1 2 3} {
  set raw [pin_net "u_tag$way.u_macro" {rd_out[26]}]
  set valid [new_net]
  set before [llength [leaf_loads $raw]]
  split_loads $raw $valid feeds_bist_only
  gate AND2x2 A $raw B [lindex $way_on $way] Y $valid
  lappend valid_moved [llength [leaf_loads $valid]]/$before
}
puts $channel "valid bits masked: hit and victim loads moved, of all loads, by way: $valid_moved"

# The replacement bits keep their raw value in the set state. Synthesis
# fans each bit out through buffers and inverters, and victim logic reads it
# in both polarities, so the whole tree is split: each logic pin moves to the
# new bit of its polarity.
proc is_state_register {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "D" &&
    [regexp {^u_tag_match\.(staged_old|g_group\\\[[0-9]+\\\]\.old)\\\[[0-2]\\\]} [[$iterm getInst] getName]]}]
}
proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}
# the net that logic drives, back through buffers and inverters, and the
# number of inversions from there
proc tree_root {net} {
  set inversions 0
  while {[set iterm [driver $net]] ne "NULL" && ([is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]])} {
    if {[is_inverter [$iterm getInst]]} {
      incr inversions
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}
# leaf loads through buffers and inverters, with their polarity
proc tree_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend loads {*}[tree_loads [[$inst findITerm Y] getNet] [expr {$polarity ^ [is_inverter $inst]}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}
# targets: the new net for polarity 0 and for polarity 1
proc split_tree {net polarity targets keeps} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set child [[$inst findITerm Y] getNet]
      set loads [tree_loads $child [expr {$polarity ^ [is_inverter $inst]}]]
      set kept [llength [lmap load $loads { if {[{*}$keeps [lindex $load 0]]} { set load } else { continue } }]]
      if {$kept == 0} {
        reconnect $iterm [lindex $targets $polarity]
      } elseif {$kept < [llength $loads]} {
        split_tree $child [expr {$polarity ^ [is_inverter $inst]}] $targets $keeps
      }
    } elseif {![{*}$keeps $iterm]} {
      reconnect $iterm [lindex $targets $polarity]
    }
  }
}
set roots {}
set lru_moved {}
set lru_new {}
foreach bit {0 1 2} {
  lassign [tree_root [pin_net "u_tag_match.staged_old\[$bit\]\$_DFF_P_" D]] root inversions
  set new [new_net]
  set new_n [new_net]
  # polarity 0 at the root; the bit itself lies at the register's polarity
  set targets [expr {$inversions ? [list $new_n $new] : [list $new $new_n]}]
  set before [llength [tree_loads $root 0]]
  split_tree $root 0 $targets is_state_register
  set moved [expr {[llength [tree_loads $new 0]] + [llength [tree_loads $new_n 0]]}]
  lappend lru_moved $moved/$before
  lappend roots [list $root $inversions]
  lappend lru_new [list $new $new_n]
}
puts $channel "replacement bits: victim loads moved, of all loads, by bit: $lru_moved"

# Each new bit and its inverse are one gate behind the root, or two where
# the root's other polarity is needed. Bit 0 is the pair: with both ways of
# pair 1 off it is 0, else it is the raw bit or 1 when both ways of pair 0
# are off (the two never together).
set pair_high_off [gate NOR2x1 A [lindex $way_on 2] B [lindex $way_on 3] Y -]
set pair_high_on [gate INVx1 A $pair_high_off Y -]
set pair_low_off [gate NOR2x1 A [lindex $way_on 0] B [lindex $way_on 1] Y -]
set pair_low_on [gate INVx1 A $pair_low_off Y -]
# a polarity that no pin reads gets no gate
proc driven {net} {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    return 0
  }
  return 1
}
lassign [lindex $roots 0] root inversions
lassign [lindex $lru_new 0] new new_n
if {$inversions} {
  # root = ~bit: pair = ~((root & pair_low_on) | pair_high_off)
  if {[driven $new]} {
    gate AOI21x1 A1 $root A2 $pair_low_on B $pair_high_off Y $new
  }
  if {[driven $new_n]} {
    gate AO21x1 A1 $root A2 $pair_low_on B $pair_high_off Y $new_n
  }
} else {
  # root = bit: pair = (root | pair_low_off) & pair_high_on
  if {[driven $new]} {
    gate OA21x2 A1 $root A2 $pair_low_off B $pair_high_on Y $new
  }
  if {[driven $new_n]} {
    gate OAI21x1 A1 $root A2 $pair_low_off B $pair_high_on Y $new_n
  }
}
# bits 1 and 2: the raw bit when its way is on, else the other way of the pair
foreach bit {1 2} when_set [list [lindex $way_on 1] [lindex $way_on 3]] when_clear [list [lindex $way_off 0] [lindex $way_off 2]] {
  lassign [lindex $roots $bit] root inversions
  lassign [lindex $lru_new $bit] new new_n
  set other [gate INVx1 A $root Y -]
  if {$inversions} {
    set raw $other
    set raw_n $root
  } else {
    set raw $root
    set raw_n $other
  }
  if {[driven $new]} {
    gate AO22x1 A1 $raw A2 $when_set B1 $raw_n B2 $when_clear Y $new
  }
  if {[driven $new_n]} {
    gate AOI22x1 A1 $raw A2 $when_set B1 $raw_n B2 $when_clear Y $new_n
  }
}

# Blocked ways. Synthesis computes "blocked" (ways 0 to 2) or its inverse
# (ways 2 and 3) in the gates named here, the only ones whose outputs equal
# those functions (eco/copies.py, by simulation of release 1.0's netlist and
# SAT). An off way is blocked too.
proc take_loads {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      reconnect $iterm $target
    }
  }
}
foreach {way cell_name polarity} {0 _47603_ blocked 1 _47624_ blocked 2 _51108_ blocked 2 _47926_ free 3 _47645_ free} {
  set old [pin_net $cell_name Y]
  set new [new_net]
  take_loads $old $new
  if {$polarity eq "blocked"} {
    gate OR2x2 A $old B [lindex $way_off $way] Y $new
  } else {
    gate AND2x2 A $old B [lindex $way_on $way] Y $new
  }
}

# the patches of later releases, each a script of its own (ECO_MORE)
if {[info exists ::env(ECO_MORE)]} {
  foreach script $::env(ECO_MORE) {
    source $script
  }
}

# gates whose output no pin reads go again, until none is left
set swept 0
while 1 {
  set unread {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match eco_cell_* $name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      lappend unread $inst
    }
  }
  if {$unread eq {}} {
    break
  }
  foreach inst $unread {
    set output [[$inst findITerm Y] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set added [lsearch -all -inline -not -exact $added $name]
    incr swept
  }
}
puts $channel "gates without a reader removed: $swept"

# --- places ---
# Each new cell starts at the mean place of the cells that it connects to,
# new ones included, and the legaliser then moves it to the nearest gap.
set new_cells [lmap name $added { $block findInst $name }]
proc neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lassign [dict get $placed $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
# The pclk side starts beside the APB read data registers, since its mean
# place would otherwise fall between them and the tag compare.
set anchor_x 0
set anchor_y 0
foreach bit {0 1 2 3} {
  lassign [[instance "apb_prdata\[$bit\]\$_SDFFE_PN0P_"] getLocation] x y
  incr anchor_x [expr {$x / 4}]
  incr anchor_y [expr {$y / 4}]
}
set apb_insts [lmap name $apb_cells { $block findInst $name }]
foreach inst $apb_insts {
  dict set placed $inst [list $anchor_x $anchor_y]
}
set core_placed [dict filter $placed script {inst location} { expr {$inst ni $apb_insts} }]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {$inst in $apb_insts} {
      continue
    }
    set mean [neighbour_mean $inst $core_placed]
    if {$mean ne {}} {
      dict set core_placed $inst $mean
    }
    if {$mean ne {}} {
      dict set placed $inst $mean
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# --- clock ---
# The new pclk flops stand together beside the APB registers and hang on one
# leaf net of pclk, near their mean place. The new clk flops stand where their
# logic, up to 75 um apart. In run 15 one leaf net took all of them: routed,
# it had 139 um of wire, its farthest flop's clock came 16.5 ps after the
# driver's output at FF, and scan inputs of the new flops missed hold by up
# to 16.1 ps. So
# each clk flop hangs on a leaf net of its own choice, near it. Either way the
# net is chosen among the nearest three leaf nets as the one whose latest
# sink is earliest, so that the new sinks do not extend the latest arrival.
proc leaf_nets {pattern} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} { set net } else { continue }
  }]
}
proc latest_sink {net} {
  set latest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [sta_pin [$iterm getInst] CLK]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
# the leaf net for a place: among the three whose drivers are nearest to it,
# the one whose latest sink is earliest
proc leaf_choice {pattern x y} {
  set candidates {}
  foreach net [leaf_nets $pattern] {
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    lassign [[$source getInst] getLocation] driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set nearest [lrange [lsort -integer -index 0 $candidates] 0 2]
  return [lsort -real -index 0 [lmap entry $nearest {
    list [latest_sink [lindex $entry 1]] [lindex $entry 1] [lindex $entry 0]
  }]]
}
set new_flops [lmap inst $new_cells { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else { continue } }]
set clock_report {}
foreach {clock pattern} {clk clknet_leaf_*_clk_regs pclk clknet_*_leaf_pclk} {
  set flops {}
  foreach inst $new_flops {
    # a flop's clock follows from where its data come from and go to
    set name [$inst getName]
    set domain clk
    if {[regexp {way_off_pending|way_off_request_sync\.d\$|way_off_read_sync\.(stage1|q)} $name]} {
      set domain pclk
    }
    if {$domain eq $clock} {
      lappend flops $inst
    }
  }
  if {$clock eq "pclk"} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set groups [list [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]]
  } else {
    set groups [lmap inst $flops { list {*}[$inst getLocation] [list $inst] }]
  }
  foreach group $groups {
    lassign $group x y members
    set choices [leaf_choice $pattern $x $y]
    lassign [lindex $choices 0] latest net distance
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    set what [expr {[llength $members] == 1 ? [[lindex $members 0] getName] : "[llength $members] flops"}]
    lappend clock_report "$clock: $what on [$net getName], latest sink [format %.1f $latest] ps,\
      driver [format %.1f [ord::dbu_to_microns $distance]] um away;\
      nearest leaf nets' latest sinks [lmap entry $choices { format %.1f [lindex $entry 0] }]"
  }
}
puts $channel [join $clock_report \n]

# --- scan ---
# Chains are traced from their scan_in ports. Each new clk flop joins one of
# the core chains that are shortest at that point, after the chain's flop
# nearest to it, so that the core chains stay within one flop of each other.
# The pclk flops join the one pclk chain.
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {[lsearch -glob [lmap bterm [$output getBTerms] { $bterm getName }] {scan_out*}] >= 0} {
        lappend found $iterm
      } else {
        lappend found {*}[scan_inputs $output]
      }
    }
  }
  return $found
}
# the scan input, or the scan_out buffer's input, that a net leads to
proc next_on_chain {net} {
  set found [scan_inputs $net]
  if {[llength $found] != 1} {
    error "eco: [$net getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}
proc chain_flops {chain} {
  set flops {}
  set iterm [next_on_chain [input_net "scan_in\[$chain\]"]]
  while {[[$iterm getMTerm] getName] eq "SI"} {
    lappend flops [$iterm getInst]
    set iterm [next_on_chain [[[$iterm getInst] findITerm QN] getNet]]
  }
  return $flops
}
set chains {}
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  lappend chains [chain_flops $chain]
}
set lengths_before [lmap flops $chains { llength $flops }]
puts $channel "scan chain lengths before: $lengths_before"

# the new flop goes between a flop and the scan input that follows it
proc join_chain {inst after} {
  set next [next_on_chain [[$after findITerm QN] getNet]]
  set link [$next getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  reconnect $next [[$inst findITerm QN] getNet]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set lengths $lengths_before
set joined {}
foreach inst $new_flops {
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {[string match *pclk $clock]} {
    set open [list $scan_chains_core]
  } else {
    set shortest [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]]
    set open {}
    for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
      if {[lindex $lengths $chain] == $shortest} {
        lappend open $chain
      }
    }
  }
  set best {}
  foreach chain $open {
    foreach flop [lindex $chains $chain] {
      set gap [distance $inst $flop]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $chain $flop]
      }
    }
  }
  lassign $best gap chain after
  join_chain $inst $after
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  lappend joined "[$inst getName] on chain $chain after [$after getName], [format %.1f [ord::dbu_to_microns $gap]] um"
}
set lengths_after {}
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  lappend lengths_after [llength [chain_flops $chain]]
}
puts $channel "scan chain lengths after: $lengths_after"
puts $channel [join $joined \n]

# --- repair ---
# Only new or changed nets may be buffered, and only new cells and the cells
# on those nets resized, so every other cell and net is held. Parasitics here
# are placement estimates.
set held_nets {}
set open_cells [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    foreach iterm [$net getITerms] {
      dict set open_cells [$iterm getInst] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $open_cells $inst]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# The start database's extraction is read again for every net that kept its
# pins, and new or changed nets keep their placement estimates.
proc spef_without {source target names} {
  set skip [dict create]
  foreach name $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set section header
  set indices [dict create]
  set dropping 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section names
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set dropping [dict exists $indices [lindex $line 1]]
    }
    if {$section eq "names" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]
        && [dict exists $skip [string map {\\ {}} $name]]} {
      dict set indices $index 1
    }
    if {!$dropping} {
      puts $out $line
    }
    if {$dropping && [string match {\*END*} $line]} {
      set dropping 0
    }
  }
  close $in
  close $out
  return [dict size $indices]
}
set changed_nets [lmap net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net])} {
    continue
  }
  set name
}]
estimate_parasitics -placement
set kept_spef [file dirname $out_db]/eco_kept.spef
set dropped [spef_without $::env(ECO_SPEF) $kept_spef $changed_nets]
foreach corner $corners {
  read_spef -corner $corner $kept_spef
}
puts $channel "parasitics: extracted for unchanged nets, placement estimates for [llength $changed_nets] new or changed nets ($dropped dropped from the extraction)"
puts $channel "after the patch: [worst_slacks]"
step repair {
  repair_design -slew_margin 15
  # pin swaps and clones would disconnect pins of held nets
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5
  foreach cell $hold_cells {
    unset_dont_use [get_lib_cells $cell]
  }
  repair_timing -hold -setup_margin 10 -hold_margin 6 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5
  foreach cell $hold_cells {
    set_dont_use [get_lib_cells $cell]
  }
}
puts $channel "after repair: [worst_slacks]"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} { continue } else { $inst getName }
}]
set new_cells [lmap name $added { $block findInst $name }]

step legalise {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
  }
  check_placement -verbose
}

# --- report and routing ---
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { set name } else { continue }
}]
set moved [lmap name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    set name
  } else {
    continue
  }
}]
puts $channel "cells added [llength $added], resized [llength $resized], removed [llength $removed], moved [llength $moved]"
foreach name $resized {
  puts $channel "  resized: $name [lindex [dict get $cells_before $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
if {$removed ne {} || $moved ne {}} {
  error "eco: cells of the start database moved or removed: [lrange [concat $removed $moved] 0 9]"
}

# the wires of every net whose pins changed or are new
set destroyed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend destroyed $name
  }
}
puts $channel "nets to route: [llength $destroyed]"
flush $channel

global_connect
check_supply_pins
step global_route {
  global_route -end_incremental -verbose
}
foreach corner $corners {
  write_report $reports_dir/eco_timing_$corner.txt {
    report_checks -path_delay max -group_path_count 10 -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 10 -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  write_report $reports_dir/eco_endpoints_$corner.txt {
    report_checks -path_delay max -corner $corner -group_path_count 40 -endpoint_path_count 1 \
      -sort_by_slack -format end
    report_checks -path_delay min -corner $corner -group_path_count 40 -endpoint_path_count 1 \
      -sort_by_slack -format end
  }
}

write_db $out_db
set channel_nets [open $nets_file w]
puts $channel_nets "# written by eco/way_disable.tcl"
puts $channel_nets [list set destroyed $destroyed]
# new and resized cells, whose shapes the route step keeps clear of held wires
puts $channel_nets [list set placed [concat $added $resized]]
close $channel_nets
puts $channel "cells added:"
foreach name $added {
  puts $channel "  $name [[[$block findInst $name] getMaster] getName]"
}
close $channel
write_step_times $reports_dir/eco_times.txt
