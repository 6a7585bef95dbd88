name,figure,value
dtuq,bench_burst_completion_cycles,7724
dtuq,bench_burst_cycles,2048
dtuq,bench_cycles,41663
dtuq,bench_release_cycles_per_dtu,64
dtuq,bench_release_latency_cycles,10
dtuq,bench_tone_stall_cycles,0
dtuq,cell_area_um2,4333.63
dtuq,core_area_um2,234472
dtuq,die_area_um2,238674
dtuq,excepted_endpoints,938
dtuq,exceptions,14
dtuq,hold_slack_ns,0.005413
dtuq,max_delays_ns,1
dtuq,period_ns,1
dtuq,power_mw,290.535
dtuq,setup_slack_ns,0.032998
dtuq,synth_cells,12911
dtuq,timed_endpoints,23392
dtuq,wire_length_um,1.1556e+06
dtuq_eco,bench_burst_completion_cycles,7724
dtuq_eco,bench_burst_cycles,2048
dtuq_eco,bench_cycles,43218
dtuq_eco,bench_release_cycles_per_dtu,64
dtuq_eco,bench_release_latency_cycles,10
dtuq_eco,bench_tone_stall_cycles,0
dtuq_eco,cell_area_um2,4333.63
dtuq_eco,core_area_um2,234472
dtuq_eco,die_area_um2,238674
dtuq_eco,excepted_endpoints,938
dtuq_eco,exceptions,14
dtuq_eco,hold_slack_ns,0.005413
dtuq_eco,max_delays_ns,1
dtuq_eco,period_ns,1
dtuq_eco,power_mw,290.761
dtuq_eco,setup_slack_ns,0.033128
dtuq_eco,synth_cells,12911
dtuq_eco,timed_endpoints,23392
dtuq_eco,wire_length_um,1.1556e+06
dtuq_pair,bench_burst_completion_cycles,7724
dtuq_pair,bench_burst_cycles,2048
dtuq_pair,bench_cycles,41663
dtuq_pair,bench_release_cycles_per_dtu,64
dtuq_pair,bench_release_latency_cycles,10
dtuq_pair,bench_tone_stall_cycles,0
dtuq_pair,cell_area_um2,3647.99
dtuq_pair,core_area_um2,21499.1
dtuq_pair,die_area_um2,22861.4
dtuq_pair,excepted_endpoints,0
dtuq_pair,exceptions,1
dtuq_pair,hold_slack_ns,0.007496
dtuq_pair,period_ns,1
dtuq_pair,power_mw,34.5018
dtuq_pair,setup_slack_ns,0.043598
dtuq_pair,synth_cells,16688
dtuq_pair,timed_endpoints,30043
dtuq_pair,wire_length_um,174382
dtuq_pair_eco,bench_burst_completion_cycles,7724
dtuq_pair_eco,bench_burst_cycles,2048
dtuq_pair_eco,bench_cycles,43218
dtuq_pair_eco,bench_release_cycles_per_dtu,64
dtuq_pair_eco,bench_release_latency_cycles,10
dtuq_pair_eco,bench_tone_stall_cycles,0
dtuq_pair_eco,cell_area_um2,3675.22
dtuq_pair_eco,core_area_um2,21499.1
dtuq_pair_eco,die_area_um2,22861.4
dtuq_pair_eco,excepted_endpoints,0
dtuq_pair_eco,exceptions,1
dtuq_pair_eco,hold_slack_ns,0.006735
dtuq_pair_eco,period_ns,1
dtuq_pair_eco,power_mw,34.5439
dtuq_pair_eco,setup_slack_ns,0.043002
dtuq_pair_eco,synth_cells,16882
dtuq_pair_eco,timed_endpoints,30233
dtuq_pair_eco,wire_length_um,179306
