# rtl/barito_link_cfg.v
s/wire late_drops_enable = clear_late_drops | (|late_increment);/wire late_drops_enable = ~(clear_late_drops | (|late_increment));/
