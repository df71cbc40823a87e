# rtl/barito_er_ahb.v
s/wire refused = bist_hold & refusable;/wire refused = bist_busy \& refusable;/
