# rtl/barito_er_ahb.v
s/({32{port_enable_select}} & {28'd0, port_enable})/({32{port_enable_select}} \& 32'd0)/
