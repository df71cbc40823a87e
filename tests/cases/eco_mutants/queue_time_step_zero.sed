# rtl/barito_link.v
/u_queue (/,/);/s/    .time_step      (time_step),/    .time_step      (2'd0),/
