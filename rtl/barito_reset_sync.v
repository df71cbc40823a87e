// Two-stage reset synchronizer, taken at clock edges both ways, with a scan bypass.
module barito_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out,
  output rst_n_next               // rst_n_out after the next edge, in func and bist
);

  // Both edges of rst_n_in are sampled, so the reset behind this synchronizer falls just after a
  // clock edge as it rises, and no SRAM input moves between edges when the reset is asserted.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Scan controls the reset pin directly while test_mode is high.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;
  assign rst_n_next = first_stage;

endmodule
