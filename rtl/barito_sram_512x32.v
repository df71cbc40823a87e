// Wrapper of the 512x32 single-port SRAM with its BIST port.
module barito_sram_512x32 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [31:0] din,
  input  [31:0] bm,
  output [31:0] dout,
  input         bist_clk,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [31:0] bist_din,
  input  [31:0] bist_bm
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
