# rtl/barito_link_translate.v
s/                      | ({16{insert_select\[3\]}} & capture1_q\[31:16\]);/                      | ({16{insert_select[3]}} \& 16'd0);/
