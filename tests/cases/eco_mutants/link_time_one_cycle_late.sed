# rtl/barito_er_time_base.v
s/      link_next <= after_next;/      link_next <= next;/
