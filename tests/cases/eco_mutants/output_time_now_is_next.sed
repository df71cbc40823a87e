# rtl/barito_link.v
/u_output (/,/);/s/    .time_now       (time_now),/    .time_now       (time_next),/
