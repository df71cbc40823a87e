// A spine stream with one credit left feeds a link partition that is not idle.
module barito_stream_idle_check (
  input        clk,
  input        rst_n,
  input [15:0] held,              // stream 4*i+p runs from input i to link p
  input [31:0] credits,
  input [3:0]  link_idle
);

  // A simulation may start from random values with the synchronized reset already high, so nothing
  // is judged until the reset has been low once.
  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  // ONE CREDIT LEFT

  // The stream's idle and a test of credits[0] alone part only here, and the drain condition
  // stays the same for both while the partition that the stream feeds is not idle.
  genvar stream;
  generate
    for (stream = 0; stream < 16; stream = stream + 1) begin : g_stream
      wire one_left = ~held[stream] & (credits[2*stream+1:2*stream] == 2'd1);

      always @(posedge clk)
        if (reset_seen && rst_n && one_left && link_idle[stream % 4])
          $error("stream %0d has one credit left while link %0d reads idle", stream, stream % 4);
    end
  endgenerate

endmodule

bind barito_er barito_stream_idle_check u_stream_idle_check (
  .clk       (clk),
  .rst_n     (core_rst_n),
  .held      ({u_launch3_3.held, u_launch3_2.held, u_launch3_1.held, u_launch3_0.held,
               u_launch2_3.held, u_launch2_2.held, u_launch2_1.held, u_launch2_0.held,
               u_launch1_3.held, u_launch1_2.held, u_launch1_1.held, u_launch1_0.held,
               u_launch0_3.held, u_launch0_2.held, u_launch0_1.held, u_launch0_0.held}),
  .credits   ({u_launch3_3.credits, u_launch3_2.credits, u_launch3_1.credits, u_launch3_0.credits,
               u_launch2_3.credits, u_launch2_2.credits, u_launch2_1.credits, u_launch2_0.credits,
               u_launch1_3.credits, u_launch1_2.credits, u_launch1_1.credits, u_launch1_0.credits,
               u_launch0_3.credits, u_launch0_2.credits, u_launch0_1.credits, u_launch0_0.credits}),
  .link_idle (link_idle));
