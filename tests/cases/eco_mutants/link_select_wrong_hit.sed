# rtl/barito_er_ahb.v
s/link_selected <= address_phase & link_hit;/link_selected <= address_phase \& xlat_hit;/
