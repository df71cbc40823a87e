# rtl/barito_er_launch.v
s/^    \.enable      (load),$/    .enable      (~load),/
