# rtl/barito_er_ahb.v
s/^    \.enable      (cfg_access),$/    .enable      (1'b0),/
