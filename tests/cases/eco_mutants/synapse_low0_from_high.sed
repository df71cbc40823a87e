# rtl/barito_link_translate.v
s/  wire \[15:0\] synapse = ({16{insert_select\[0\]}} & capture0_q\[15:0\])/  wire [15:0] synapse = ({16{insert_select[0]}} \& capture0_q[31:16])/
