# rtl/barito_er_ahb.v
s/wire \[3:0\] enable_kept = port_enable & ~{4{enable_write | control_write}};/wire [3:0] enable_kept = port_enable \& ~{4{enable_write}};/
