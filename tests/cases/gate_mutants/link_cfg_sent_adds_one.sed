# rtl/barito_link_cfg.v
s/sent <= sent + {31'd0, sent_increment};/sent <= sent + 32'd1;/
