# rtl/barito_er_ahb.v
s/wire \[3:0\] enable_kept_by_zero = port_enable & {4{control_write}};/wire [3:0] enable_kept_by_zero = 4'd0;/
