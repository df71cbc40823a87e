# rtl/barito_link_cfg.v
s/sent <= write_q ? 32'd0 : {31'd0, sent_increment};/sent <= write_q ? {31'd0, sent_increment} : {31'd0, sent_increment};/
