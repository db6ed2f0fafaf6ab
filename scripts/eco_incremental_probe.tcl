# Does a detailed route after an incremental global route keep the wires of
# nets that an ECO did not touch? On a routed database: write its DEF, insert
# one BUFx2 ahead of one sink of a signal net, legalise it with every other
# cell locked, destroy the wires of the changed nets, route incrementally, and
# write the DEF again. scripts/eco_incremental_compare.py then compares each
# net's routing in the two DEFs.
# IN_DB: routed database, OUT_DIR: folder for before.def and after.def
source flow/settings.tcl
read_db $::env(IN_DB)
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set_thread_count 3
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
write_def $out_dir/before.def

# the first flop output net with 3 to 8 sinks
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set n [llength [$net getITerms]]
    if {$n >= 4 && $n <= 9} { set target $net; break }
  }
  if {$target ne ""} break
}
if {$target eq ""} { error "no net to change" }
set sink ""
foreach iterm [$target getITerms] {
  if {[$iterm isInputSignal]} { set sink $iterm }
}
puts "probe: net [$target getName] ([llength [$target getITerms]] pins), sink [[$sink getInst] getName]/[[$sink getMTerm] getName]"

global_route -start_incremental
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master eco_probe_buffer]
set new_net [odb::dbNet_create $block eco_probe_net]
lassign [[$sink getInst] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
foreach iterm [$buffer getITerms] {
  switch [[$iterm getMTerm] getName] {
    A { $iterm connect $target }
    Y { $iterm connect $new_net }
    VDD { $iterm connect [$block findNet VDD] }
    VSS { $iterm connect [$block findNet VSS] }
  }
}
$sink disconnect
$sink connect $new_net
# legalise the buffer alone
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
lassign [$buffer getLocation] bx by
puts "probe: buffer at [expr {$bx / 1000.0}] [expr {$by / 1000.0}], sink cell at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
foreach net [list $target $new_net] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set start [clock seconds]
detailed_route -droute_end_iter 8 -verbose 1 -output_drc $out_dir/drc.rpt
puts "probe: detailed route [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"
write_def $out_dir/after.def
