# rtl/barito_er_ahb.v
s/wire \[3:0\] phase_index = ahb_haddr\[5:2\];/wire [3:0] phase_index = ahb_haddr[6:3];/
