# rtl/barito_er_input.v
s/^    \.enable      (issue),$/    .enable      (1'b0),/
