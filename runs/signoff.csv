name,figure,value
l1d,bench_accesses_per_cycle,0.955
l1d,bench_cycles,21451
l1d,bench_hit_latency_cycles,5
l1d,bench_replay_latency_cycles,6
l1d,bench_virus_end_ns,34965.4
l1d,bench_virus_start_ns,11133.3
l1d,cell_area_um2,9665.88
l1d,core_area_um2,63817.7
l1d,die_area_um2,66079
l1d,excepted_endpoints,128
l1d,exceptions,18
l1d,hold_slack_ns,0.002291
l1d,max_delays_ns,11.111
l1d,period_ns,1.111
l1d,power_mw,98.0682
l1d,setup_slack_ns,0.020296
l1d,synth_cells,48791
l1d,timed_endpoints,52400
l1d,wire_length_um,903681
l1d-1.1,bench_accesses_per_cycle,0.955
l1d-1.1,bench_cycles,21451
l1d-1.1,bench_hit_latency_cycles,5
l1d-1.1,bench_replay_latency_cycles,6
l1d-1.1,bench_virus_end_ns,34965.4
l1d-1.1,bench_virus_start_ns,11133.3
l1d-1.1,cell_area_um2,9684.04
l1d-1.1,core_area_um2,63817.7
l1d-1.1,die_area_um2,66079
l1d-1.1,excepted_endpoints,168
l1d-1.1,exceptions,18
l1d-1.1,hold_slack_ns,0.002831
l1d-1.1,max_delays_ns,11.111
l1d-1.1,period_ns,1.111
l1d-1.1,power_mw,98.0848
l1d-1.1,setup_slack_ns,0.012693
l1d-1.1,synth_cells,48936
l1d-1.1,timed_endpoints,52484
l1d-1.1,wire_length_um,907077
l1d-1.2,bench_accesses_per_cycle,0.955
l1d-1.2,bench_cycles,21451
l1d-1.2,bench_hit_latency_cycles,6
l1d-1.2,bench_replay_latency_cycles,6
l1d-1.2,bench_virus_end_ns,34965.4
l1d-1.2,bench_virus_start_ns,11133.3
l1d-1.2,cell_area_um2,9690.83
l1d-1.2,core_area_um2,63817.7
l1d-1.2,die_area_um2,66079
l1d-1.2,excepted_endpoints,168
l1d-1.2,exceptions,18
l1d-1.2,hold_slack_ns,0.00154
l1d-1.2,max_delays_ns,11.111
l1d-1.2,period_ns,1.111
l1d-1.2,power_mw,98.1192
l1d-1.2,setup_slack_ns,0.012132
l1d-1.2,synth_cells,48907
l1d-1.2,timed_endpoints,52512
l1d-1.2,wire_length_um,909692
