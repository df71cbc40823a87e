# rtl/barito_link_rx_buffer.v
s/write_slot <= write ? /write_slot <= pop ? /
