# rtl/barito_link_queue.v
s/  wire step_two = time_step\[1\];/  wire step_two = time_step[0];/
