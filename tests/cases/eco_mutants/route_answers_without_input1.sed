# rtl/barito_er.v
s/route_rdata_from1 = route_rdata_from2 | route_rdata1;/route_rdata_from1 = route_rdata_from2;/
