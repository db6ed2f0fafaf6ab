source flow/late.tcl

# The hit path at SS on the extracted layout: from the tag
# macros, through the compare and the way select, to the half-line registers
# of both way muxes. The valid mask of way disable lies on it.
set ::clock_tree_built 1
set corners SS
read_libraries
read_db $in_db
read_spef -corner SS $::env(SPEF)
read_constraints
source $rc_script
free_test_ports

set tags [get_cells {u_tag0.u_macro u_tag1.u_macro u_tag2.u_macro u_tag3.u_macro}]
set halves [get_cells {half_line_half0* half_line_half1*}]
if {[llength $tags] != 4 || [llength $halves] != 512} {
  error "path report: [llength $tags] tag macros and [llength $halves] half-line registers"
}
report_checks -path_delay max -from $tags -to $halves -corner SS -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
set paths [find_timing_paths -path_delay max -from $tags -to $halves -group_path_count 1]
puts [format "path report: worst slack from the tag macros to the half-line registers at SS %.1f ps" \
  [get_property [lindex $paths 0] slack]]
