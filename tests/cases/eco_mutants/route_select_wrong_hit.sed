# rtl/barito_er_ahb.v
s/route_selected <= address_phase & route_hit;/route_selected <= address_phase \& xlat_hit;/
