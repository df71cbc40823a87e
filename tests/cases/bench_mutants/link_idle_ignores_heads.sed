# rtl/barito_link.v
s/      idle_q <= ~|head_valid & ~grant_valid/      idle_q <= ~grant_valid/
