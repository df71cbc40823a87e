# rtl/barito_er_ahb.v
s/time_div_select <= address_phase & (phase_index == 4'd3);/time_div_select <= address_phase \& (phase_index == 4'd2);/
