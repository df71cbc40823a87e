# rtl/barito_er_ahb.v
s/({32{time_now_select}} & {20'd0, time_next})/({32{time_now_select}} \& {20'd0, time_next - 12'd1})/
