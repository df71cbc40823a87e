# rtl/barito_link_translate.v
s/                      | ({16{insert_select\[2\]}} & capture1_q\[15:0\])/                      | ({16{insert_select[2]}} \& capture0_q[15:0])/
