# release 1.0's netlist, flat, with the cells' functions, for eco/copies.py
read_liberty -ignore_miss_func build/l1d/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib
read_liberty -ignore_miss_func build/l1d/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
read_liberty -ignore_miss_func build/l1d/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib
read_liberty -ignore_miss_func build/l1d/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib
read_liberty -lib build/l1d/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib build/l1d/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib build/l1d/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
read_liberty -lib build/l1d/lib/fakeram7_256x256_without_power.lib
read_liberty -lib build/l1d/lib/fakeram7_256x32_without_power.lib
read_verilog build/l1d/1_synth.v
hierarchy -top l1d
flatten
opt_clean
write_json build/l1d-1.2/copies.json
