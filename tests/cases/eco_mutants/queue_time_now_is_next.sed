# rtl/barito_link.v
/u_queue (/,/);/s/    .time_now       (time_now),/    .time_now       (time_next),/
