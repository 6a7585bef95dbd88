name,figure,value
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
