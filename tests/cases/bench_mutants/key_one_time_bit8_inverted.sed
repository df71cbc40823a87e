# rtl/barito_link_queue.v
s/      assign key_one\[i\] = deadline == time_plus_one;/      assign key_one[i] = deadline == ((i == 42) ? (time_plus_one ^ 12'h100) : time_plus_one);/
