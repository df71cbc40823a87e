# rtl/barito_er_ahb.v
s/answered <= cfg_ack;/answered <= cfg_ack \& ~request_write;/
