name,figure,value
roller_fqm,bench_cycles_per_cell,2
roller_fqm,bench_latency_cycles,10
roller_fqm,bench_window_end_ns,87994.6
roller_fqm,bench_window_start_ns,54658.6
roller_fqm,cell_area_um2,778390
roller_fqm,core_area_um2,3.62438e+06
roller_fqm,die_area_um2,3.84673e+06
roller_fqm,excepted_endpoints,11470
roller_fqm,exceptions,15
roller_fqm,hold_slack_ns,0.08437
roller_fqm,max_delays_ns,8
roller_fqm,period_ns,8.333
roller_fqm,power_mw,80.0602
roller_fqm,setup_slack_ns,0.532542
roller_fqm,synth_cells,32043
roller_fqm,timed_endpoints,73736
roller_fqm,wire_length_um,3.50026e+06
