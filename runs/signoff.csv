name,figure,value
dmap_channel,bench_channel_bytes_per_cycle,3
dmap_channel,bench_cycles,509723
dmap_channel,bench_fp_latency_cycles,5
dmap_channel,bench_workload_from_ns,1.2094e+06
dmap_channel,bench_workload_to_ns,1.45921e+06
dmap_channel,cell_area_um2,606717
dmap_channel,core_area_um2,1.94703e+06
dmap_channel,die_area_um2,2.02324e+06
dmap_channel,excepted_endpoints,6612
dmap_channel,exceptions,26
dmap_channel,hold_slack_ns,0.072301
dmap_channel,max_delays_ns,39.1685
dmap_channel,period_ns,9.645
dmap_channel,power_mw,45.1911
dmap_channel,setup_slack_ns,0.948658
dmap_channel,synth_cells,22735
dmap_channel,timed_endpoints,28397
dmap_channel,wire_length_um,1.45417e+06
dmap_top,bench_channel_bytes_per_cycle,3
dmap_top,bench_cycles,509723
dmap_top,bench_fp_latency_cycles,5
dmap_top,bench_workload_from_ns,1.2094e+06
dmap_top,bench_workload_to_ns,1.45921e+06
dmap_top,cell_area_um2,310295
dmap_top,core_area_um2,9.86459e+06
dmap_top,die_area_um2,1.00792e+07
dmap_top,excepted_endpoints,4166
dmap_top,exceptions,28
dmap_top,hold_slack_ns,0.133182
dmap_top,max_delays_ns,49.2495
dmap_top,period_ns,9.645
dmap_top,power_mw,208.087
dmap_top,setup_slack_ns,0.362005
dmap_top,synth_cells,9870
dmap_top,timed_endpoints,13339
dmap_top,wire_length_um,1.67408e+06
