# rtl/barito_link_queue.v
s/      assign key_zero\[i\] = deadline == time_now;/      assign key_zero[i] = deadline == time_plus_one;/
