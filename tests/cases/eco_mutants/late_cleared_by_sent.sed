# rtl/barito_link_cfg.v
s/wire clear_late_drops = register_op & (address_q\[1:0\] == 2'd0);/wire clear_late_drops = register_op \& (address_q[1:0] == 2'd1);/
