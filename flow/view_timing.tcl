source flow/settings.tcl

# one corner in the session, or the fast model takes the slow clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
# keep the thread count given to openroad, which read_libraries would raise
set thread_count [ord::thread_count]
read_libraries
read_db $in_db

# parasitics
# The kit's technology LEF gives the cuts no resistance. The platform's values
# (ohm a cut, as in its setRC.tcl and in sign-off's extraction) are set first,
# so that the view's SPEF has its vias.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef $::env(VIEWS)/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# timing model
# the constraints are a copy without set_driving_cell, which would otherwise
# add the port driver's delay to every arc of the model
set ::clock_tree_built 1
read_constraints
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS)/${design}_$corner.lib
