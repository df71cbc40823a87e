# rtl/barito_link_cfg.v
s/      read_done <= 1'b0;/      read_done <= clk ? read_return : read_done;/
