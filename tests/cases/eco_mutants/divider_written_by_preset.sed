# rtl/barito_er_ahb.v
s/end else if (top_write & time_div_select) begin/end else if (top_write \& time_preset_select) begin/
