# rtl/barito_er_ahb.v
s/(ahb_haddr\[15:6\] == 10'b1100000000)/(ahb_haddr[15:6] == 10'b1100000001)/
