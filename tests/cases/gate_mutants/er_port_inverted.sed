# rtl/barito_er_input.v
s/^    \.enable      (transfer),$/    .enable      (~transfer),/
