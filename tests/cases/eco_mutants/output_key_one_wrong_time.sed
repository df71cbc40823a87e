# rtl/barito_link_output.v
s/  wire key_one = deadline == time_plus_one;/  wire key_one = deadline == time_now;/
