source flow/settings.tcl

read_db $in_db
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
