# rtl/barito_er_ahb.v
s/time_now_select <= address_phase & (phase_index == 4'd1);/time_now_select <= address_phase \& (phase_index == 4'd4);/
