# rtl/barito_er_ahb.v
s/wire phase_half = ahb_hsize == 3'b001;/wire phase_half = ahb_hsize == 3'b000;/
