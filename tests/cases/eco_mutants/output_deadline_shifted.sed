# rtl/barito_link_output.v
s/  wire \[11:0\] deadline = data_q\[31:20\];/  wire [11:0] deadline = data_q[30:19];/
