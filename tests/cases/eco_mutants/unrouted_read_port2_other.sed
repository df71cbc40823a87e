# rtl/barito_er_ahb.v
s/({32{unrouted_select\[2\]}} & unrouted_counted\[95:64\])/({32{unrouted_select[2]}} \& unrouted_counted[127:96])/
