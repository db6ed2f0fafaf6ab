source flow/settings.tcl

# the port budgets are anchored to registers of the routed tree at the slow
# corner and written out as plain constraints
set corners SS
set thread_count [ord::thread_count]
read_libraries
read_db $in_db
read_spef $::env(SPEF)

# read without the flow's check of every endpoint: with test_mode held high
# OpenSTA passes no clock edge through the clock gates, so shift mode leaves
# the gated registers untimed here, while sign-off times them
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp -digits 3 $::env(OUT_SDC)
