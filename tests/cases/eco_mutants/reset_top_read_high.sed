# rtl/barito_er_ahb.v
s/      top_read <= 1'b0;/      top_read <= 1'b1;/
