# rtl/barito_link_cfg.v
s/late_drops <= late_drops + 32'd1 + {30'd0, late_extra};/late_drops <= late_drops + 32'd1;/
