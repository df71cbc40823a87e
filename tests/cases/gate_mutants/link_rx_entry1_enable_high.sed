# rtl/barito_link_rx_buffer.v
s/(write_here\[1\])/(1'b1)/
