name,figure,value
dem_tile,bench_cal_idle_end_ns,2693.17
dem_tile,bench_cal_idle_start_ns,1741.02
dem_tile,bench_latency_cycles,8
dem_tile,bench_latency_spread_cycles,0
dem_tile,bench_samples_per_cycle,8
dem_tile,cell_area_um2,3371.7
dem_tile,core_area_um2,6160.52
dem_tile,die_area_um2,6281.06
dem_tile,excepted_endpoints,0
dem_tile,exceptions,2
dem_tile,hold_slack_ns,0.012263
dem_tile,period_ns,1.01725
dem_tile,power_mw,3.09029
dem_tile,setup_slack_ns,0.01359
dem_tile,synth_cells,25782
dem_tile,timed_endpoints,9514
dem_tile,wire_length_um,152609
dem_top,bench_cal_idle_end_ns,2693.17
dem_top,bench_cal_idle_start_ns,1741.02
dem_top,bench_latency_cycles,8
dem_top,bench_latency_spread_cycles,0
dem_top,bench_samples_per_cycle,8
dem_top,cell_area_um2,1640.94
dem_top,core_area_um2,84698.1
dem_top,die_area_um2,86238.7
dem_top,excepted_endpoints,2023
dem_top,exceptions,21
dem_top,hold_slack_ns,0.010567
dem_top,max_delays_ns,15.0173
dem_top,period_ns,1.01725
dem_top,power_mw,50.3566
dem_top,setup_slack_ns,0.013259
dem_top,synth_cells,7795
dem_top,throughput_gsps,7.86432
dem_top,timed_endpoints,11485
dem_top,wire_length_um,203377
dem_top-eco,bench_cal_idle_end_ns,2693.17
dem_top-eco,bench_cal_idle_start_ns,1741.02
dem_top-eco,bench_latency_cycles,8
dem_top-eco,bench_latency_spread_cycles,0
dem_top-eco,bench_samples_per_cycle,8
dem_top-eco,cell_area_um2,1660.01
dem_top-eco,core_area_um2,84698.1
dem_top-eco,die_area_um2,86238.7
dem_top-eco,excepted_endpoints,1969
dem_top-eco,exceptions,21
dem_top-eco,hold_slack_ns,0.008017
dem_top-eco,max_delays_ns,15.0173
dem_top-eco,period_ns,1.01725
dem_top-eco,power_mw,50.3568
dem_top-eco,setup_slack_ns,0.004277
dem_top-eco,synth_cells,7684
dem_top-eco,throughput_gsps,7.86432
dem_top-eco,timed_endpoints,11374
dem_top-eco,wire_length_um,213959
