# rtl/barito_er_ahb.v
s/time_error_select <= address_phase & (phase_index == 4'd4);/time_error_select <= address_phase \& (phase_index == 4'd1);/
