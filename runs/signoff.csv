name,figure,value
desync_part,bench_ingress_accept_pct,100
desync_part,bench_loop_interval_cycles,128
desync_part,cell_area_um2,637932
desync_part,core_area_um2,1.38849e+06
desync_part,die_area_um2,1.41741e+06
desync_part,excepted_endpoints,0
desync_part,exceptions,4
desync_part,hold_slack_ns,0.117788
desync_part,period_ns,7.692
desync_part,power_mw,43.7196
desync_part,setup_slack_ns,0.367081
desync_part,synth_cells,24634
desync_part,timed_endpoints,25268
desync_part,wire_length_um,1.96947e+06
desync_part_eco,bench_ingress_accept_pct,100
desync_part_eco,bench_loop_interval_cycles,128
desync_part_eco,cell_area_um2,634468
desync_part_eco,core_area_um2,1.38849e+06
desync_part_eco,die_area_um2,1.41741e+06
desync_part_eco,excepted_endpoints,0
desync_part_eco,exceptions,4
desync_part_eco,hold_slack_ns,0.107803
desync_part_eco,period_ns,7.692
desync_part_eco,power_mw,43.135
desync_part_eco,setup_slack_ns,0.451249
desync_part_eco,synth_cells,24305
desync_part_eco,timed_endpoints,25290
desync_part_eco,wire_length_um,1.95989e+06
desync_top,bench_ingress_accept_pct,100
desync_top,bench_loop_interval_cycles,128
desync_top,bench_source_late_cycles,28
desync_top,cell_area_um2,337979
desync_top,core_area_um2,6.87055e+06
desync_top,die_area_um2,6.94772e+06
desync_top,excepted_endpoints,150
desync_top,exceptions,14
desync_top,hold_slack_ns,0.077986
desync_top,max_delays_ns,7.692
desync_top,period_ns,7.692
desync_top,power_mw,192.334
desync_top,setup_slack_ns,0.269942
desync_top,synth_cells,8414
desync_top,timed_endpoints,15289
desync_top,wire_length_um,2.23919e+06
desync_top_eco,bench_ingress_accept_pct,100
desync_top_eco,bench_loop_interval_cycles,128
desync_top_eco,bench_source_late_cycles,28
desync_top_eco,cell_area_um2,348396
desync_top_eco,core_area_um2,6.87055e+06
desync_top_eco,die_area_um2,6.94772e+06
desync_top_eco,excepted_endpoints,150
desync_top_eco,exceptions,14
desync_top_eco,hold_slack_ns,0.165283
desync_top_eco,max_delays_ns,7.692
desync_top_eco,period_ns,7.692
desync_top_eco,power_mw,189.781
desync_top_eco,setup_slack_ns,0.278442
desync_top_eco,synth_cells,8411
desync_top_eco,timed_endpoints,15299
desync_top_eco,wire_length_um,1.87491e+06
