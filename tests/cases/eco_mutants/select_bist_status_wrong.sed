# rtl/barito_er_ahb.v
s/bist_status_select <= address_phase & (phase_index == 4'd6);/bist_status_select <= address_phase \& (phase_index == 4'd5);/
