# rtl/barito_link_arbiter.v
s/  wire \[1:0\] class0 = head_event\[3:2\];/  wire [1:0] class0 = {head_event[3], |head_event[3:2]};/
