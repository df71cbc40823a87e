# rtl/barito_er_ahb.v
s/4'd8: top_value = unrouted_counted\[31:0\];/4'd8: top_value = 32'd0;/
