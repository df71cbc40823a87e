# rtl/barito_er_ahb.v
s/wire top_phase = address_phase & top_hit;/wire top_phase = top_hit;/
