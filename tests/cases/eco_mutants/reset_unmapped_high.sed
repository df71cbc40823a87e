# rtl/barito_er_ahb.v
s/      unmapped <= 1'b0;/      unmapped <= 1'b1;/
