# rtl/barito_er.v
s/assign cfg_rdata = link_rdata_from1 | link_rdata0;/assign cfg_rdata = link_rdata_from1;/
