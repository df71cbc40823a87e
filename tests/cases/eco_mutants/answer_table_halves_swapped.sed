# rtl/barito_link_cfg.v
s/wire \[31:0\] table_value = address_q\[9\] ? table_read1 : table_read0;/wire [31:0] table_value = address_q[9] ? table_read0 : table_read1;/
