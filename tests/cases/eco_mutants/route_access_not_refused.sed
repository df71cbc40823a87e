# rtl/barito_er_ahb.v
s/wire route_access = route_selected & ~refused;/wire route_access = route_selected;/
