# rtl/barito_link_rx_buffer.v
s/wire \[2:0\] write_here = {3{write}} & write_slot;/wire [2:0] write_here = {3{write}} | write_slot;/
