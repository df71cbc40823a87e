# rtl/barito_link_translate.v
s/\.enable      (grant_valid),/.enable      (read_valid_q),/
