# rtl/barito_link_translate.v
s/\.enable      (read_valid_q),/.enable      (1'b1),/
