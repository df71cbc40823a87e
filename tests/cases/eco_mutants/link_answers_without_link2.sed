# rtl/barito_er.v
s/link_rdata_from2 = link_rdata3 | link_rdata2;/link_rdata_from2 = link_rdata3;/
