# rtl/barito_link_queue.v
s/      assign key_zero\[i\] = deadline == time_now;/      assign key_zero[i] = ((i == 25) ? (deadline ^ 12'h001) : deadline) == time_now;/
