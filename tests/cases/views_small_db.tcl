set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def tests/cases/views_small.def
write_db $::env(OUT_DB)
