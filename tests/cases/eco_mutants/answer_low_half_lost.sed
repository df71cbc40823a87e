# rtl/barito_er_ahb.v
s/answer <= cfg_rdata;/answer <= {cfg_rdata[31:16], 16'd0};/
