# rtl/barito_er_ahb.v
s/wire clear = top_access & unrouted_select\[port\];/wire clear = top_write \& unrouted_select[port];/
