# rtl/barito_er_ahb.v
s/top_read <= top_phase & ~ahb_hwrite;/top_read <= address_phase \& ~ahb_hwrite;/
