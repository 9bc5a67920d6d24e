name,figure,value
dmap_channel,bench_channel_bytes_per_cycle,3
dmap_channel,bench_cycles,367425
dmap_channel,bench_fp_latency_cycles,5
dmap_channel,bench_workload_from_ns,1.2094e+06
dmap_channel,bench_workload_to_ns,1.45921e+06
dmap_channel,cell_area_um2,602375
dmap_channel,core_area_um2,1.93656e+06
dmap_channel,die_area_um2,2.01318e+06
dmap_channel,excepted_endpoints,6610
dmap_channel,exceptions,26
dmap_channel,hold_slack_ns,0.05505
dmap_channel,max_delays_ns,39.1685
dmap_channel,period_ns,9.645
dmap_channel,power_mw,44.9823
dmap_channel,setup_slack_ns,0.9835
dmap_channel,synth_cells,22287
dmap_channel,timed_endpoints,28391
dmap_channel,wire_length_um,1.44745e+06
dmap_top,bench_channel_bytes_per_cycle,3
dmap_top,bench_cycles,367425
dmap_top,bench_fp_latency_cycles,5
dmap_top,bench_workload_from_ns,1.2094e+06
dmap_top,bench_workload_to_ns,1.45921e+06
dmap_top,cell_area_um2,310326
dmap_top,core_area_um2,9.82191e+06
dmap_top,die_area_um2,1.00339e+07
dmap_top,excepted_endpoints,4178
dmap_top,exceptions,28
dmap_top,hold_slack_ns,0.132025
dmap_top,max_delays_ns,49.2495
dmap_top,period_ns,9.645
dmap_top,power_mw,206.594
dmap_top,setup_slack_ns,0.481849
dmap_top,synth_cells,9870
dmap_top,timed_endpoints,13345
dmap_top,wire_length_um,1.68389e+06
