# rtl/barito_er_ahb.v
s/4'd9: top_value = unrouted_counted\[63:32\];/4'd9: top_value = unrouted_counted[95:64];/
