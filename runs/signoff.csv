name,figure,value
langur_bev,bench_cell_cycles,418.86
langur_bev,bench_idle_end_ns,12593.3
langur_bev,bench_idle_start_ns,3163.29
langur_bev,bench_mac_lanes,24
langur_bev,bench_steady_end_ns,122733
langur_bev,bench_steady_start_ns,47291
langur_bev,cell_area_um2,4276.87
langur_bev,core_area_um2,172442
langur_bev,die_area_um2,172442
langur_bev,excepted_endpoints,15322
langur_bev,exceptions,18
langur_bev,frame_ms,3.64018
langur_bev,hold_slack_ns,0.002636
langur_bev,lane_cycles_per_cell,10052.6
langur_bev,max_delays_ns,10.943
langur_bev,period_ns,0.943
langur_bev,power_mw,269.686
langur_bev,setup_slack_ns,0
langur_bev,synth_cells,23391
langur_bev,timed_endpoints,28702
langur_bev,wire_length_um,502069
langur_bev_eco,bench_cell_cycles,418.86
langur_bev_eco,bench_idle_end_ns,12593.3
langur_bev_eco,bench_idle_start_ns,3163.29
langur_bev_eco,bench_mac_lanes,24
langur_bev_eco,bench_steady_end_ns,122733
langur_bev_eco,bench_steady_start_ns,47291
langur_bev_eco,cell_area_um2,4279.99
langur_bev_eco,core_area_um2,172442
langur_bev_eco,die_area_um2,172442
langur_bev_eco,excepted_endpoints,15275
langur_bev_eco,exceptions,18
langur_bev_eco,frame_ms,3.64018
langur_bev_eco,hold_slack_ns,0.000575
langur_bev_eco,lane_cycles_per_cell,10052.6
langur_bev_eco,max_delays_ns,10.943
langur_bev_eco,period_ns,0.943
langur_bev_eco,power_mw,269.638
langur_bev_eco,setup_slack_ns,0
langur_bev_eco,synth_cells,23394
langur_bev_eco,timed_endpoints,28661
langur_bev_eco,wire_length_um,521227
langur_stripe,bench_cell_cycles,418.86
langur_stripe,bench_idle_end_ns,12593.3
langur_stripe,bench_idle_start_ns,3163.29
langur_stripe,bench_mac_lanes,24
langur_stripe,bench_steady_end_ns,122733
langur_stripe,bench_steady_start_ns,47291
langur_stripe,cell_area_um2,8731.68
langur_stripe,core_area_um2,31279.2
langur_stripe,die_area_um2,32063.6
langur_stripe,excepted_endpoints,0
langur_stripe,exceptions,3
langur_stripe,hold_slack_ns,0.003582
langur_stripe,period_ns,0.943
langur_stripe,power_mw,53.9532
langur_stripe,setup_slack_ns,0.008527
langur_stripe,synth_cells,55790
langur_stripe,timed_endpoints,45854
langur_stripe,wire_length_um,346855
