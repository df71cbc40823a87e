# rtl/barito_er_ahb.v
s/^    \.enable      (top_read | route_return | (answered \& ~request_write)),$/    .enable      (1'b0),/
