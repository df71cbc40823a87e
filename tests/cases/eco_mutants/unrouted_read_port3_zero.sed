# rtl/barito_er_ahb.v
s/({32{unrouted_select\[3\]}} & unrouted_counted\[127:96\]);/({32{unrouted_select[3]}} \& 32'd0);/
