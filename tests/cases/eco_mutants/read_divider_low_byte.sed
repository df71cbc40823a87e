# rtl/barito_er_ahb.v
s/({32{time_div_select}} & {16'd0, divider})/({32{time_div_select}} \& {24'd0, divider[7:0]})/
