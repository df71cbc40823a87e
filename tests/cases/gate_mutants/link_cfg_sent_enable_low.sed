# rtl/barito_link_cfg.v
s/wire sent_enable = clear_sent | sent_increment;/wire sent_enable = 1'b0;/
