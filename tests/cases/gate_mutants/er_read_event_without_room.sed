# rtl/barito_er_input.v
s/^    \.enable      (issue),$/    .enable      (port_valid \& ~table_access),/
