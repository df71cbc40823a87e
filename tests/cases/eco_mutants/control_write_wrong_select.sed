# rtl/barito_er_ahb.v
s/wire control_write = top_write & bist_ctrl_select;/wire control_write = top_write \& bist_status_select;/
