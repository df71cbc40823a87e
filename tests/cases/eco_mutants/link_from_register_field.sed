# rtl/barito_er_ahb.v
s/wire \[1:0\] link = xlat_selected ? address\[13:12\] : address\[9:8\];/wire [1:0] link = link_selected ? address[13:12] : address[9:8];/
