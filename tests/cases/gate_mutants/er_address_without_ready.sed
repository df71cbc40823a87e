# rtl/barito_er_ahb.v
s/^    \.enable      (address_phase),$/    .enable      (ahb_hsel \& ahb_htrans[1]),/
