# rtl/barito_er_ahb.v
s/({32{unrouted_select\[1\]}} & unrouted_counted\[63:32\])/({32{unrouted_select[1]}} \& unrouted_counted[95:64])/
