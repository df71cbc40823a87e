# rtl/barito_link_queue.v
s/  wire \[N-1:0\] late_next = (take_new & {N{insert_late_next}})/  wire [N-1:0] late_next = (take_new \& {N{1'b0}})/
