# rtl/barito_er_ahb.v
s/({32{unrouted_select\[0\]}} & unrouted_counted\[31:0\])/({32{unrouted_select[0]}} \& 32'd0)/
