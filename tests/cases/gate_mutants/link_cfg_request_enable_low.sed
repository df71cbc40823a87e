# rtl/barito_link_cfg.v
s/\.enable      (cfg_req),/.enable      (1'b0),/
