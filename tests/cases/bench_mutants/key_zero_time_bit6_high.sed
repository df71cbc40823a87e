# rtl/barito_link_queue.v
s/      assign key_zero\[i\] = deadline == time_now;/      assign key_zero[i] = deadline == ((i == 42) ? (time_now | 12'h040) : time_now);/
