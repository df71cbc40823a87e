# rtl/barito_er_ahb.v
s/unmapped <= address_phase & ~(/unmapped <= ~(/
