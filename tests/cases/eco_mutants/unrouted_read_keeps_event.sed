# rtl/barito_er_ahb.v
/end else if (clear) begin/{n;s/count <= 32'd0;/count <= {31'd0, unrouted[port]};/}
