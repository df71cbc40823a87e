# rtl/barito_er_launch.v
s/  assign idle = ~held & (&credits);/  assign idle = ~held \& (\&{1'b1, credits[0]});/
