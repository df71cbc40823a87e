# rtl/barito_link_cfg.v
s/\.enable      (cfg_req),/.enable      (~cfg_req),/
