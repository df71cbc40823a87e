name,figure,value
barito_er,bench_bist_cycles,10259
barito_er,bench_late_forwarded,0
barito_er,bench_latency_cycles,10
barito_er,bench_link_cycles_per_event,2
barito_er,bench_random_cycles_per_event,2
barito_er,bench_window_from_ns,6115.1
barito_er,bench_window_to_ns,40835.1
barito_er,cell_area_um2,198864
barito_er,core_area_um2,4.40733e+06
barito_er,die_area_um2,4.59517e+06
barito_er,excepted_endpoints,16
barito_er,exceptions,6
barito_er,hold_slack_ns,0.100375
barito_er,max_delays_ns,4
barito_er,period_ns,8.68
barito_er,power_mw,80.6993
barito_er,setup_slack_ns,0.7531
barito_er,synth_cells,8181
barito_er,timed_endpoints,19350
barito_er,wire_length_um,1.21841e+06
barito_link,bench_bist_cycles,10259
barito_link,bench_late_forwarded,0
barito_link,bench_latency_cycles,10
barito_link,bench_link_cycles_per_event,2
barito_link,bench_random_cycles_per_event,2
barito_link,bench_window_from_ns,6115.1
barito_link,bench_window_to_ns,40835.1
barito_link,cell_area_um2,340675
barito_link,core_area_um2,861782
barito_link,die_area_um2,906761
barito_link,excepted_endpoints,0
barito_link,exceptions,4
barito_link,hold_slack_ns,0.087783
barito_link,period_ns,8.68
barito_link,power_mw,17.0852
barito_link,setup_slack_ns,0.452172
barito_link,synth_cells,16703
barito_link,timed_endpoints,25739
barito_link,wire_length_um,1.33013e+06
