# rtl/barito_link_queue.v
s/  wire on_time_step_zero = |on_time;/  wire on_time_step_zero = |(on_time \& ~key_zero);/
