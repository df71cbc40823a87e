# rtl/barito_link_output.v
s/  wire key_zero = deadline == time_now;/  wire key_zero = deadline == time_plus_one;/
