# rtl/barito_link_arbiter.v
s/      after_last <= {grant\[2\] | grant\[1\] | grant\[0\], grant\[1\] | grant\[0\], grant\[0\], 1'b0};/      after_last <= {grant[2] | grant[1], grant[1] | grant[0], grant[0], 1'b0};/
