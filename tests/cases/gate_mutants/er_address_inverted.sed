# rtl/barito_er_ahb.v
s/^    \.enable      (address_phase),$/    .enable      (~address_phase),/
