# rtl/barito_er.v
s/assign table_rdata = route_rdata_from1 | route_rdata0;/assign table_rdata = route_rdata_from1 \& route_rdata0;/
