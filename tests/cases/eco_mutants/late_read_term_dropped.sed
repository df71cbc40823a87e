# rtl/barito_link_cfg.v
s/wire clear_late_drops = register_op & (address_q/wire clear_late_drops = register_op \& write_q \& (address_q/
