# rtl/barito_link.v
s/      time_now <= 12'd0;/      time_now <= 12'd1;/
