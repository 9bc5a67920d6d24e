name,figure,value
dmap_channel,bench_channel_bytes_per_cycle,3
dmap_channel,bench_cycles,354458
dmap_channel,bench_fp_latency_cycles,5
dmap_channel,bench_workload_from_ns,1.08403e+06
dmap_channel,bench_workload_to_ns,1.33383e+06
dmap_channel,cell_area_um2,594728
dmap_channel,core_area_um2,1.93656e+06
dmap_channel,die_area_um2,2.01318e+06
dmap_channel,excepted_endpoints,7768
dmap_channel,exceptions,26
dmap_channel,hold_slack_ns,0.076206
dmap_channel,max_delays_ns,39.1685
dmap_channel,period_ns,9.645
dmap_channel,power_mw,44.7465
dmap_channel,setup_slack_ns,0.987418
dmap_channel,synth_cells,21767
dmap_channel,timed_endpoints,28003
dmap_channel,wire_length_um,1.4218e+06
