# rtl/barito_link_cfg.v
s/wire register_read = register_op \& ~write_q;/wire register_read = register_op;/
