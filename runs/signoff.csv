name,figure,value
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
