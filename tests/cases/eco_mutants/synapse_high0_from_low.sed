# rtl/barito_link_translate.v
s/                      | ({16{insert_select\[1\]}} & capture0_q\[31:16\])/                      | ({16{insert_select[1]}} \& capture0_q[15:0])/
