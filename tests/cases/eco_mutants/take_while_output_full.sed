# rtl/barito_link_queue.v
s/  wire take = output_empty & any_on_time_next;/  wire take = any_on_time_next;/
