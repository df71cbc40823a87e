# rtl/barito_er_input.v
s/^    \.enable      (read_valid),$/    .enable      (1'b0),/
