# rtl/barito_er_ahb.v
s/assign port_enable_next = bist_hold ? 4'd0 : enable_written;/assign port_enable_next = bist_busy ? 4'd0 : enable_written;/
