name,figure,value
dtuq,bench_burst_completion_cycles,7724
dtuq,bench_burst_cycles,2048
dtuq,bench_cycles,41663
dtuq,bench_release_cycles_per_dtu,64
dtuq,bench_release_latency_cycles,10
dtuq,bench_tone_stall_cycles,0
dtuq,cell_area_um2,4478.16
dtuq,core_area_um2,234472
dtuq,die_area_um2,238674
dtuq,excepted_endpoints,938
dtuq,exceptions,14
dtuq,hold_slack_ns,0.008879
dtuq,max_delays_ns,1
dtuq,period_ns,1
dtuq,power_mw,290.802
dtuq,setup_slack_ns,0.004173
dtuq,synth_cells,12919
dtuq,timed_endpoints,23392
dtuq,wire_length_um,1.22153e+06
dtuq_pair,bench_burst_completion_cycles,7724
dtuq_pair,bench_burst_cycles,2048
dtuq_pair,bench_cycles,41663
dtuq_pair,bench_release_cycles_per_dtu,64
dtuq_pair,bench_release_latency_cycles,10
dtuq_pair,bench_tone_stall_cycles,0
dtuq_pair,cell_area_um2,3809.46
dtuq_pair,core_area_um2,21499.1
dtuq_pair,die_area_um2,22861.4
dtuq_pair,excepted_endpoints,0
dtuq_pair,exceptions,1
dtuq_pair,hold_slack_ns,0.010584
dtuq_pair,period_ns,1
dtuq_pair,power_mw,34.2487
dtuq_pair,setup_slack_ns,0.039652
dtuq_pair,synth_cells,16488
dtuq_pair,timed_endpoints,30043
dtuq_pair,wire_length_um,173214
