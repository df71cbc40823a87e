# rtl/barito_er_ahb.v
s/^    \.enable      (top_write \& time_preset_select),$/    .enable      (1'b0),/
