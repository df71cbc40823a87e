# rtl/barito_er_ahb.v
s/assign bist_request = control_write & ahb_hwdata\[0\];/assign bist_request = control_write \& ahb_hwdata[1];/
