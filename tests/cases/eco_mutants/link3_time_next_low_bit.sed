# rtl/barito_er.v
/^  barito_link u_link3 ($/,/^    \.time_next    (time_next),$/ s/^    \.time_next    (time_next),$/    .time_next    ({time_next[11:1], 1'b0}),/
