# rtl/barito_er_input.v
s/^    \.enable      (read_valid),$/    .enable      (~read_valid),/
