# rtl/barito_er_ahb.v
s/wire route_hit = (ahb_haddr\[15:13\] == 3'b000) & phase_word;/wire route_hit = (ahb_haddr[15:13] == 3'b000);/
