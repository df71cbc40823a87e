# rtl/barito_er_ahb.v
s/bist_ctrl_select <= address_phase & (phase_index == 4'd5);/bist_ctrl_select <= address_phase \& (phase_index == 4'd6);/
