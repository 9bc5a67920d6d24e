name,figure,value
dmap_channel,bench_channel_bytes_per_cycle,3
dmap_channel,bench_cycles,509723
dmap_channel,bench_fp_latency_cycles,5
dmap_channel,bench_workload_from_ns,1.2094e+06
dmap_channel,bench_workload_to_ns,1.45921e+06
dmap_channel,cell_area_um2,608381
dmap_channel,core_area_um2,1.94703e+06
dmap_channel,die_area_um2,2.02324e+06
dmap_channel,excepted_endpoints,6648
dmap_channel,exceptions,26
dmap_channel,hold_slack_ns,0.041647
dmap_channel,max_delays_ns,39.1685
dmap_channel,period_ns,9.645
dmap_channel,power_mw,45.4654
dmap_channel,setup_slack_ns,1.03814
dmap_channel,synth_cells,22613
dmap_channel,timed_endpoints,28505
dmap_channel,wire_length_um,1.46449e+06
dmap_top,bench_channel_bytes_per_cycle,3
dmap_top,bench_cycles,509723
dmap_top,bench_fp_latency_cycles,5
dmap_top,bench_workload_from_ns,1.2094e+06
dmap_top,bench_workload_to_ns,1.45921e+06
dmap_top,cell_area_um2,311930
dmap_top,core_area_um2,9.86459e+06
dmap_top,die_area_um2,1.00792e+07
dmap_top,excepted_endpoints,4174
dmap_top,exceptions,28
dmap_top,hold_slack_ns,0.111283
dmap_top,max_delays_ns,49.2495
dmap_top,period_ns,9.645
dmap_top,power_mw,208.312
dmap_top,setup_slack_ns,0.720401
dmap_top,synth_cells,9870
dmap_top,timed_endpoints,13343
dmap_top,wire_length_um,1.68277e+06
dmap_top_eco,bench_channel_bytes_per_cycle,3
dmap_top_eco,bench_cycles,509977
dmap_top_eco,bench_fp_latency_cycles,5
dmap_top_eco,bench_workload_from_ns,1.2087e+06
dmap_top_eco,bench_workload_to_ns,1.45947e+06
dmap_top_eco,cell_area_um2,324335
dmap_top_eco,core_area_um2,9.86459e+06
dmap_top_eco,die_area_um2,1.00792e+07
dmap_top_eco,excepted_endpoints,4460
dmap_top_eco,exceptions,28
dmap_top_eco,hold_slack_ns,0.120593
dmap_top_eco,max_delays_ns,49.2495
dmap_top_eco,period_ns,9.645
dmap_top_eco,power_mw,208.39
dmap_top_eco,setup_slack_ns,0.641847
dmap_top_eco,synth_cells,10388
dmap_top_eco,timed_endpoints,14246
dmap_top_eco,wire_length_um,1.76909e+06
