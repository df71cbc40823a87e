# rtl/barito_link_queue.v
s/  wire \[6:0\] level_up = level_q + 7'd1;/  wire [6:0] level_up = level_q + 7'd2;/
