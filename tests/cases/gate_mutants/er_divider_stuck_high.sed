# rtl/barito_er_ahb.v
s/^    \.enable      (top_write \& time_div_select),$/    .enable      (1'b1),/
