# rtl/barito_link_queue.v
s/      assign late_update\[i\] = late\[i\] | (key_zero\[i\] & step_one) | (key_one\[i\] & step_two);/      assign late_update[i] = late[i] | (key_zero[i] \& step_one) | ((i == 42) ? 1'b0 : (key_one[i] \& step_two));/
