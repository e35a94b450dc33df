name,figure,value
roller_fqm,bench_cycles_per_cell,2
roller_fqm,bench_latency_cycles,10
roller_fqm,bench_window_end_ns,325456
roller_fqm,bench_window_start_ns,296880
roller_fqm,cell_area_um2,960977
roller_fqm,core_area_um2,3.62438e+06
roller_fqm,die_area_um2,3.84673e+06
roller_fqm,excepted_endpoints,16854
roller_fqm,exceptions,16
roller_fqm,hold_slack_ns,0.049238
roller_fqm,max_delays_ns,14.893
roller_fqm,period_ns,7.143
roller_fqm,power_mw,74.1705
roller_fqm,setup_slack_ns,0.059313
roller_fqm,synth_cells,38352
roller_fqm,timed_endpoints,90928
roller_fqm,wire_length_um,4.27786e+06
roller_fqm_eco,bench_cycles_per_cell,2
roller_fqm_eco,bench_latency_cycles,10
roller_fqm_eco,bench_window_end_ns,378685
roller_fqm_eco,bench_window_start_ns,345349
roller_fqm_eco,cell_area_um2,852122
roller_fqm_eco,core_area_um2,3.62438e+06
roller_fqm_eco,die_area_um2,3.84673e+06
roller_fqm_eco,excepted_endpoints,13674
roller_fqm_eco,exceptions,15
roller_fqm_eco,hold_slack_ns,0.076395
roller_fqm_eco,max_delays_ns,8
roller_fqm_eco,period_ns,8.333
roller_fqm_eco,power_mw,87.7663
roller_fqm_eco,setup_slack_ns,0.683433
roller_fqm_eco,synth_cells,35137
roller_fqm_eco,timed_endpoints,81148
roller_fqm_eco,wire_length_um,3.83227e+06
