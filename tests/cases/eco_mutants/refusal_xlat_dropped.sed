# rtl/barito_er_ahb.v
s/refusable <= address_phase & (route_hit | xlat_hit | (/refusable <= address_phase \& (route_hit | (/
