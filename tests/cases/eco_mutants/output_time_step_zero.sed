# rtl/barito_link.v
/u_output (/,/);/s/    .time_step      (time_step),/    .time_step      (2'd0),/
