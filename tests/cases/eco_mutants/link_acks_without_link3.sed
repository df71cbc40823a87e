# rtl/barito_er.v
s/link_ack_from2 = link_ack\[3\] | link_ack\[2\];/link_ack_from2 = link_ack[2];/
