name,figure,value
cdf_port,bench_cycles,19029
cdf_port,bench_idle_end_ns,5603.2
cdf_port,bench_idle_start_ns,2276.4
cdf_port,bench_port_in_per_kcycle,517.58
cdf_port,bench_workload_end_ns,9726.2
cdf_port,bench_workload_start_ns,2362
cdf_port,cell_area_um2,3789.76
cdf_port,core_area_um2,6583.39
cdf_port,die_area_um2,6763.43
cdf_port,excepted_endpoints,1039
cdf_port,exceptions,16
cdf_port,hold_slack_ns,0.008517
cdf_port,max_delays_ns,0.8
cdf_port,period_ns,0.8317
cdf_port,power_mw,1.78291
cdf_port,setup_slack_ns,0.028396
cdf_port,synth_cells,13434
cdf_port,timed_endpoints,23162
cdf_port,wire_length_um,128547
cdf_top,bench_cycles,19029
cdf_top,bench_idle_end_ns,5603.2
cdf_top,bench_idle_start_ns,2276.4
cdf_top,bench_port_in_per_kcycle,517.58
cdf_top,bench_tower_out_per_kcycle,1000
cdf_top,bench_workload_end_ns,9726.2
cdf_top,bench_workload_start_ns,2362
cdf_top,cell_area_um2,16735.9
cdf_top,core_area_um2,113779
cdf_top,die_area_um2,114511
cdf_top,excepted_endpoints,592
cdf_top,exceptions,19
cdf_top,hold_slack_ns,-0.007486
cdf_top,max_delays_ns,0.8
cdf_top,period_ns,0.8317
cdf_top,power_mw,122.776
cdf_top,setup_slack_ns,0.007097
cdf_top,synth_cells,80759
cdf_top,timed_endpoints,100207
cdf_top,wire_length_um,880409
