# rtl/barito_er_ahb.v
s/port_enable_select <= address_phase & (phase_index == 4'd0);/port_enable_select <= address_phase \& (phase_index == 4'd1);/
