# rtl/barito_er_ahb.v
s/({32{time_error_select}} & {20'd0, error_next})/({32{time_error_select}} \& {20'd0, time_next})/
