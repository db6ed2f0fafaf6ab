source flow/late.tcl

load_tree_design

set reports_dir $reports
set step_times {}

# the router's result depends on its thread count, which is pinned here
set_thread_count $route_thread_count

# the router runs to its own end (64 iterations at most) and stops when no
# marker is left; the later iterations are what removes the first one's markers
set route_iterations 64

set_routing_layers -signal M2-M7 -clock M4-M7
step detailed_route {
  detailed_route \
    -output_drc $reports_dir/6_route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1
}
set violations [detailed_route_num_drvs]
write_db $out_db

# reports
report_stage 6_route -extracted
save_layout_image $reports_dir/6_route.png 0
write_step_times $reports_dir/6_route_times.txt

# a route that leaves violations is not clean; the count stands in the
# reports and sign-off's routing and drc checks judge it
set channel [open $reports_dir/6_route_violations.txt w]
puts $channel "violations after detailed route: $violations"
close $channel
if {$violations > 0} {
  puts "WARNING: detailed route leaves $violations violations"
}
