# rtl/barito_link_cfg.v
s/late_drops <= write_q ? 32'd0 : {30'd0, late_increment};/late_drops <= write_q ? 32'd0 : {31'd0, late_increment[0]};/
