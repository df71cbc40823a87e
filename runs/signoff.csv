name,figure,value
barito_er,bench_bist_cycles,10259
barito_er,bench_late_forwarded,0
barito_er,bench_latency_cycles,10
barito_er,bench_link_cycles_per_event,2
barito_er,bench_random_cycles_per_event,2
barito_er,bench_window_from_ns,6115.1
barito_er,bench_window_to_ns,40835.1
barito_er,cell_area_um2,201304
barito_er,core_area_um2,3.97134e+06
barito_er,die_area_um2,4.14975e+06
barito_er,excepted_endpoints,16
barito_er,exceptions,6
barito_er,hold_slack_ns,0.091652
barito_er,max_delays_ns,4
barito_er,period_ns,8.68
barito_er,power_mw,65.7173
barito_er,setup_slack_ns,0.65429
barito_er,synth_cells,8181
barito_er,timed_endpoints,19350
barito_er,wire_length_um,1.13484e+06
barito_er_125,bench_bist_cycles,10259
barito_er_125,bench_late_forwarded,0
barito_er_125,bench_latency_cycles,10
barito_er_125,bench_link_cycles_per_event,2
barito_er_125,bench_random_cycles_per_event,2
barito_er_125,bench_window_from_ns,5636
barito_er_125,bench_window_to_ns,37636
barito_er_125,cell_area_um2,193872
barito_er_125,core_area_um2,4.02655e+06
barito_er_125,die_area_um2,4.20618e+06
barito_er_125,excepted_endpoints,16
barito_er_125,exceptions,6
barito_er_125,hold_slack_ns,0.119399
barito_er_125,max_delays_ns,4
barito_er_125,period_ns,8
barito_er_125,power_mw,73.3324
barito_er_125,setup_slack_ns,0.250867
barito_er_125,synth_cells,7942
barito_er_125,timed_endpoints,19485
barito_er_125,wire_length_um,1.03877e+06
barito_er_eco,bench_bist_cycles,10259
barito_er_eco,bench_late_forwarded,0
barito_er_eco,bench_latency_cycles,10
barito_er_eco,bench_link_cycles_per_event,2
barito_er_eco,bench_random_cycles_per_event,2
barito_er_eco,bench_window_from_ns,6115.1
barito_er_eco,bench_window_to_ns,40835.1
barito_er_eco,cell_area_um2,201304
barito_er_eco,core_area_um2,3.97134e+06
barito_er_eco,die_area_um2,4.14975e+06
barito_er_eco,excepted_endpoints,16
barito_er_eco,exceptions,6
barito_er_eco,hold_slack_ns,0.091652
barito_er_eco,max_delays_ns,4
barito_er_eco,period_ns,8.68
barito_er_eco,power_mw,65.7394
barito_er_eco,setup_slack_ns,0.65429
barito_er_eco,synth_cells,8184
barito_er_eco,timed_endpoints,19350
barito_er_eco,wire_length_um,1.13485e+06
barito_er_lp,bench_bist_cycles,10259
barito_er_lp,bench_late_forwarded,0
barito_er_lp,bench_latency_cycles,10
barito_er_lp,bench_link_cycles_per_event,2
barito_er_lp,bench_random_cycles_per_event,2
barito_er_lp,bench_window_from_ns,5636
barito_er_lp,bench_window_to_ns,37636
barito_er_lp,cell_area_um2,181953
barito_er_lp,core_area_um2,3.98996e+06
barito_er_lp,die_area_um2,4.16878e+06
barito_er_lp,excepted_endpoints,12
barito_er_lp,exceptions,6
barito_er_lp,hold_slack_ns,0.130467
barito_er_lp,max_delays_ns,4
barito_er_lp,period_ns,8
barito_er_lp,power_mw,53.4896
barito_er_lp,setup_slack_ns,0.03788
barito_er_lp,synth_cells,5724
barito_er_lp,timed_endpoints,19694
barito_er_lp,wire_length_um,1.01153e+06
barito_link,bench_bist_cycles,10259
barito_link,bench_late_forwarded,0
barito_link,bench_latency_cycles,10
barito_link,bench_link_cycles_per_event,2
barito_link,bench_random_cycles_per_event,2
barito_link,bench_window_from_ns,6115.1
barito_link,bench_window_to_ns,40835.1
barito_link,cell_area_um2,275128
barito_link,core_area_um2,755875
barito_link,die_area_um2,800421
barito_link,excepted_endpoints,0
barito_link,exceptions,4
barito_link,hold_slack_ns,0.067307
barito_link,period_ns,8.68
barito_link,power_mw,13.4135
barito_link,setup_slack_ns,0.427149
barito_link,synth_cells,13342
barito_link,timed_endpoints,21413
barito_link,wire_length_um,1.06036e+06
barito_link_125,bench_bist_cycles,10259
barito_link_125,bench_late_forwarded,0
barito_link_125,bench_latency_cycles,10
barito_link_125,bench_link_cycles_per_event,2
barito_link_125,bench_random_cycles_per_event,2
barito_link_125,bench_window_from_ns,5636
barito_link_125,bench_window_to_ns,37636
barito_link_125,cell_area_um2,283545
barito_link_125,core_area_um2,770953
barito_link_125,die_area_um2,813313
barito_link_125,excepted_endpoints,0
barito_link_125,exceptions,4
barito_link_125,hold_slack_ns,0.105628
barito_link_125,period_ns,8
barito_link_125,power_mw,14.9569
barito_link_125,setup_slack_ns,0.471774
barito_link_125,synth_cells,13808
barito_link_125,timed_endpoints,21539
barito_link_125,wire_length_um,984059
barito_link_eco,bench_bist_cycles,10259
barito_link_eco,bench_late_forwarded,0
barito_link_eco,bench_latency_cycles,10
barito_link_eco,bench_link_cycles_per_event,2
barito_link_eco,bench_random_cycles_per_event,2
barito_link_eco,bench_window_from_ns,6115.1
barito_link_eco,bench_window_to_ns,40835.1
barito_link_eco,cell_area_um2,275128
barito_link_eco,core_area_um2,755875
barito_link_eco,die_area_um2,800421
barito_link_eco,excepted_endpoints,0
barito_link_eco,exceptions,4
barito_link_eco,hold_slack_ns,0.067531
barito_link_eco,period_ns,8.68
barito_link_eco,power_mw,13.419
barito_link_eco,setup_slack_ns,0.428516
barito_link_eco,synth_cells,13359
barito_link_eco,timed_endpoints,21413
barito_link_eco,wire_length_um,1.06172e+06
barito_link_lp,bench_bist_cycles,10259
barito_link_lp,bench_late_forwarded,0
barito_link_lp,bench_latency_cycles,10
barito_link_lp,bench_link_cycles_per_event,2
barito_link_lp,bench_random_cycles_per_event,2
barito_link_lp,bench_window_from_ns,5636
barito_link_lp,bench_window_to_ns,37636
barito_link_lp,cell_area_um2,277347
barito_link_lp,core_area_um2,764233
barito_link_lp,die_area_um2,810950
barito_link_lp,excepted_endpoints,0
barito_link_lp,exceptions,4
barito_link_lp,hold_slack_ns,0.083279
barito_link_lp,period_ns,8
barito_link_lp,power_mw,11.5873
barito_link_lp,setup_slack_ns,0.53065
barito_link_lp,synth_cells,12991
barito_link_lp,timed_endpoints,21842
barito_link_lp,wire_length_um,1.07227e+06
