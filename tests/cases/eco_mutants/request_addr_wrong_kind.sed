# rtl/barito_er_ahb.v
s/request_addr <= xlat_selected ? {1'b0, address\[11:2\]}/request_addr <= link_selected ? {1'b0, address[11:2]}/
