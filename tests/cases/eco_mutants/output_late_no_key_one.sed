# rtl/barito_link_output.v
s/  wire turns_late = (key_zero & |time_step) | (key_one & time_step\[1\]);/  wire turns_late = key_zero \& |time_step;/
