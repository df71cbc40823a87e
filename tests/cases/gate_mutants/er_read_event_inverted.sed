# rtl/barito_er_input.v
s/^    \.enable      (issue),$/    .enable      (~issue),/
