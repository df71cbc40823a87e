# rtl/barito_bist_collar.v
s/  wire read_issued = enable_pin \& memory_enable_pin \& read_pin;/  wire read_issued = read_pin;/
