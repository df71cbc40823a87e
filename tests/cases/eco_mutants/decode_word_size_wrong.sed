# rtl/barito_er_ahb.v
s/wire phase_word = ahb_hsize == 3'b010;/wire phase_word = ahb_hsize == 3'b011;/
