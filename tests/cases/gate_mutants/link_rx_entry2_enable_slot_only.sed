# rtl/barito_link_rx_buffer.v
s/(write_here\[2\])/(write_slot[2])/
