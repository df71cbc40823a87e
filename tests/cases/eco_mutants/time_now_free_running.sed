# rtl/barito_link.v
s/      time_now <= time_next;/      time_now <= time_now + 12'd1;/
