# rtl/barito_er_time_base.v
s/      link_next <= 12'd1;/      link_next <= 12'd0;/
