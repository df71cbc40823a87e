# rtl/barito_link_queue.v
s/  wire \[N-1:0\] on_time = valid & ~late;/  wire [N-1:0] on_time = valid;/
