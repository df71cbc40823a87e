# rtl/barito_link_queue.v
s/  wire step_one = |time_step;/  wire step_one = time_step[0];/
