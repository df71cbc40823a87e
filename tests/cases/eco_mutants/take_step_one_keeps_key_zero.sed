# rtl/barito_link_queue.v
s/  wire on_time_step_one = |(on_time & ~key_zero);/  wire on_time_step_one = |on_time;/
