# rtl/barito_er_ahb.v
s/^    \.enable      (decode),$/    .enable      (1'b0),/
