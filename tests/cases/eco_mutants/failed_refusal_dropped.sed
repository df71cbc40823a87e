# rtl/barito_er_ahb.v
s/wire failed = unmapped | refused;/wire failed = unmapped;/
