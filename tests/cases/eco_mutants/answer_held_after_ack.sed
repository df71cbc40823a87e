# rtl/barito_link_cfg.v
s/^      rdata_q <= ({32{register_read}} \& register_value) | ({32{read_done}} \& table_value);$/      rdata_q <= (register_read | read_done) ? ({32{register_read}} \& register_value) | ({32{read_done}} \& table_value) : rdata_q;/
