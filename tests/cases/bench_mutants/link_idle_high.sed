# rtl/barito_link.v
s/  assign idle = idle_q;/  assign idle = 1'b1;/
