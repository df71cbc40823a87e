# rtl/barito_er_ahb.v
s/time_preset_select <= address_phase & (phase_index == 4'd2);/time_preset_select <= address_phase \& (phase_index == 4'd3);/
