# rtl/barito_er_input.v
s/^    \.enable      (transfer),$/    .enable      (1'b0),/
