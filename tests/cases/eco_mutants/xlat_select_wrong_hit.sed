# rtl/barito_er_ahb.v
s/xlat_selected <= address_phase & xlat_hit;/xlat_selected <= address_phase \& link_hit;/
