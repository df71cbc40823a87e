# rtl/barito_er_ahb.v
s/top_write <= top_phase & ahb_hwrite;/top_write <= address_phase \& ahb_hwrite;/
