# rtl/barito_er_time_base.v
s/assign link_time_next = link_next;/assign link_time_next = next;/
