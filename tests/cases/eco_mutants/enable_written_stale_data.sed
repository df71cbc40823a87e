# rtl/barito_er_ahb.v
s/({4{enable_write}} & ahb_hwdata\[3:0\])/({4{enable_write}} \& wdata[3:0])/
