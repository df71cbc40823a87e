# rtl/barito_link_rx_buffer.v
s/(write_here\[2\])/(1'b0)/
