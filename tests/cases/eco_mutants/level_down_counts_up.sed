# rtl/barito_link_queue.v
s/  wire \[6:0\] level_down = level_q - 7'd1;/  wire [6:0] level_down = level_q + 7'd1;/
