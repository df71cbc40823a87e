# rtl/barito_link_translate.v
s/\.enable      (grant_valid),/.enable      (1'b0),/
