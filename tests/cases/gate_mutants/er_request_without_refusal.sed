# rtl/barito_er_ahb.v
s/^    \.enable      (cfg_access),$/    .enable      (xlat_selected | link_selected),/
