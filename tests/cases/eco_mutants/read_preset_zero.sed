# rtl/barito_er_ahb.v
s/({32{time_preset_select}} & {20'd0, preset})/({32{time_preset_select}} \& 32'd0)/
