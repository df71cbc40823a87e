# rtl/barito_link_cfg.v
s/wire clear_sent = register_op & (address_q\[1:0\] == 2'd1);/wire clear_sent = register_op \& (address_q[1:0] != 2'd0);/
