# rtl/barito_er_ahb.v
s/wire cfg_access = (xlat_selected | link_selected) & ~refused;/wire cfg_access = xlat_selected | link_selected;/
