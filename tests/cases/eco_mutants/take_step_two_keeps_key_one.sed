# rtl/barito_link_queue.v
s/  wire on_time_step_two = |(on_time & ~key_zero & ~key_one);/  wire on_time_step_two = |(on_time \& ~key_zero);/
