# rtl/barito_link_cfg.v
s/wire answer_enable = register_read | read_done | ack_q;/wire answer_enable = ~(register_read | read_done | ack_q);/
