# rtl/barito_er_ahb.v
s/      unrouted_select <= 4'd0;/      unrouted_select <= 4'hF;/
