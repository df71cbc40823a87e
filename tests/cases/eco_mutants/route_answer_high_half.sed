# rtl/barito_er_ahb.v
s/rdata_out <= {16'd0, table_rdata};/rdata_out <= {table_rdata, 16'd0};/
