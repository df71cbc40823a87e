# rtl/barito_er_ahb.v
s/wire clear = top_access & (index == INDEX);/wire clear = top_read \& (index == INDEX);/
