source flow/settings.tcl

read_db $in_db
set block [ord::get_db_block]

# fill
# Fill cells only, in every flavour that is placed. Decaps placed after routing
# can break spacing to the router's M1 patches. A gap is filled in the flavour
# of its neighbours, so one flavour alone stops at the first gap beside
# another (DPL-0050).
set fill_cells {}
foreach flavor {L SL R} {
  foreach base {FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unconnected {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $type)} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$unconnected ne {}} {
  error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

# cell counts
set fill_count 0
foreach name $fill_cells {
  if {[dict exists $counts $name]} {
    incr fill_count [dict get $counts $name]
  }
}
if {$fill_count == 0} {
  error "no fill cell was placed"
}
puts [format "instances %d, fill %d, taps %d, macros %d" [llength [$block getInsts]] $fill_count \
  [dict get $counts $tap_cell] \
  [expr {[dict get $counts fakeram7_256x256] + [dict get $counts fakeram7_256x32]}]]

# outputs
set stem [file rootname $out_db]
write_db $out_db
write_def $stem.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stem.v

# the LVS netlist keeps taps and fill and names the supplies of every cell
write_verilog -include_pwr_gnd ${stem}_lvs.v
