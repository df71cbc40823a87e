// Project SRAM model with the macro's timing checks and read delays, for runs annotated from SDF.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  wire [15:0] read_data;

  barito_sram_model #(
    .WIDTH(16)
  ) u_model (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(read_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // Path delays need a primitive driver.
  buf output_buffer [15:0] (A_DOUT, read_data);

  // TIMING
  // The conditions are those that the macro's Liberty gives its checks (sdf_cond), so that every check
  // takes its limit from the SDF. The simulator reports a violation, and the run fails on the report.
  wire A_W_ACCESS = A_MEN & A_WEN;
  wire A_RW_ACCESS = A_MEN & (A_WEN | A_REN);
  wire A_BIST_W_ACCESS = A_BIST_MEN & A_BIST_WEN;
  wire A_BIST_RW_ACCESS = A_BIST_MEN & (A_BIST_WEN | A_BIST_REN);

  specify
    (posedge A_CLK *> A_DOUT) = (1.0, 1.0);
    (posedge A_BIST_CLK *> A_DOUT) = (1.0, 1.0);

    $width(posedge A_CLK, 0.0);
    $setuphold(posedge A_CLK, posedge A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK, negedge A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_MEN, posedge A_REN &&& A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_MEN, negedge A_REN &&& A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_MEN, posedge A_WEN &&& A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_MEN, negedge A_WEN &&& A_MEN, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_ADDR &&& A_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, negedge A_ADDR &&& A_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_BM &&& A_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, negedge A_BM &&& A_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_W_ACCESS, posedge A_DIN &&& A_W_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_CLK &&& A_W_ACCESS, negedge A_DIN &&& A_W_ACCESS, 0.0, 0.0);

    $width(posedge A_BIST_CLK, 0.0);
    $setuphold(posedge A_BIST_CLK, posedge A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK, negedge A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, posedge A_BIST_REN &&& A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, negedge A_BIST_REN &&& A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, posedge A_BIST_WEN &&& A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, negedge A_BIST_WEN &&& A_BIST_MEN, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, posedge A_BIST_ADDR &&& A_BIST_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, negedge A_BIST_ADDR &&& A_BIST_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, posedge A_BIST_BM &&& A_BIST_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, negedge A_BIST_BM &&& A_BIST_RW_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_W_ACCESS, posedge A_BIST_DIN &&& A_BIST_W_ACCESS, 0.0, 0.0);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_W_ACCESS, negedge A_BIST_DIN &&& A_BIST_W_ACCESS, 0.0, 0.0);
  endspecify

endmodule
