# rtl/barito_link_queue.v
s/  wire \[11:0\] time_plus_one = time_now + 12'd1;/  wire [11:0] time_plus_one = time_now + 12'd2;/
