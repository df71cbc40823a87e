# rtl/barito_er_ahb.v
s/wire enable_write = top_write & port_enable_select;/wire enable_write = top_write \& time_preset_select;/
