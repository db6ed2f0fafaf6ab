source flow/settings.tcl
source flow/scan.tcl
source flow/place_reports.tcl

load_design

# M8 and M9 carry only power and have no resistance in the kit, which stops
# power grid analysis (PSM-0021). The extraction rules' values are kept in the
# database for every later stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set reports_dir $reports
file mkdir $reports_dir
set step_times {}

# scan flops
step scan_swap {
  swap_scan_flops
  global_connect
}

# signals on M2 to M7, the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement
# The target density is 45%, below the 60% limit, because the tree and repair
# add about a sixth of the cells near their loads. At 60% the densest 10 um
# bins reached 83% after global route (run 06), and detailed routing took
# 12 minutes for the first 30% of its first pass.
step global_placement {
  global_placement -density 0.45 -timing_driven -routability_driven -pad_left 1 -pad_right 1
}
set density_file $reports_dir/4_place_density.txt
file delete $density_file
set bins [bin_density 10]
report_density $bins $density_file "global placement"
write_density_map $bins 10 $reports_dir/4_1_gplace_density.png

# legal sites before the chains are stitched, so that the chains follow the
# cells' final rows and the checkpoint holds no cell over the keep-out
set_placement_padding -global -left 1 -right 1
step legalize {
  detailed_placement
}

# scan chains by location
step scan_stitch {
  stitch_scan_chains
}
write_db $gplace_db


set channel [open $reports_dir/4_1_gplace_times.txt w]
foreach entry $step_times {
  puts $channel [format "%-20s %8.1f s" {*}$entry]
}
close $channel
