# rtl/barito_er.v
/^  barito_link u_link0 ($/,/^    \.time_next    (time_next),$/ s/^    \.time_next    (time_next),$/    .time_next    (time_preset),/
