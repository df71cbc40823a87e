# rtl/barito_er_ahb.v
s/(ahb_haddr\[15:10\] == 6'b100000)/(ahb_haddr[15:10] == 6'b100001)/
