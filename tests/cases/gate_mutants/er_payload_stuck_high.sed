# rtl/barito_er_launch.v
s/^    \.enable      (load),$/    .enable      (1'b1),/
