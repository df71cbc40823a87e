# rtl/barito_er_ahb.v
s/wire top_access = top_read | top_write;/wire top_access = top_write;/
