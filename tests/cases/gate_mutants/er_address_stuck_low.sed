# rtl/barito_er_ahb.v
s/^    \.enable      (address_phase),$/    .enable      (1'b0),/
