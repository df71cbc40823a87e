# rtl/barito_er_ahb.v
s/bist_fail, bist_done, bist_busy})/bist_fail, bist_done, 1'b0})/
