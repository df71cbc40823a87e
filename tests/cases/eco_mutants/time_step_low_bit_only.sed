# rtl/barito_link.v
s/wire \[1:0\]  time_step = time_next\[1:0\] - time_now\[1:0\];/wire [1:0]  time_step = {1'b0, time_next[0] ^ time_now[0]};/
