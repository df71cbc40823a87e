# rtl/barito_er_ahb.v
s/^        \.enable      (clear | unrouted\[port\]),$/        .enable      (1'b1),/
