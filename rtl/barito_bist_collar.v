// BIST collar that drives one macro's BIST port and checks its read data.
module barito_bist_collar #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              bist_en,
  input              bist_men,
  input              bist_wen,
  input              bist_ren,
  input  [8:0]       bist_addr,
  input  [1:0]       bist_pattern,
  input              bist_clear,
  input  [WIDTH-1:0] capture_data,
  output             capture_load,
  output             sram_bist_clk,
  output             sram_bist_en,
  output             sram_bist_men,
  output             sram_bist_wen,
  output             sram_bist_ren,
  output [8:0]       sram_bist_addr,
  output [WIDTH-1:0] sram_bist_din,
  output [WIDTH-1:0] sram_bist_bm,
  output             fail
);

  // PIN REGISTERS

  reg       enable_pin;
  reg       memory_enable_pin;
  reg       write_pin;
  reg       read_pin;
  reg [8:0] address_pin;
  reg       even_bits_pin;        // data on bits 0, 2, 4 ..
  reg       odd_bits_pin;         // data on bits 1, 3, 5 ..

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      memory_enable_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
      address_pin <= 9'd0;
      even_bits_pin <= 1'b0;
      odd_bits_pin <= 1'b0;
    end else begin
      enable_pin <= bist_en;
      memory_enable_pin <= bist_men;
      write_pin <= bist_wen;
      read_pin <= bist_ren;
      address_pin <= bist_addr;
      even_bits_pin <= bist_pattern[0] ^ bist_pattern[1];
      odd_bits_pin <= bist_pattern[0];
    end
  end

  // MACRO BIST PORT

  // In test_mode the macro is held off through its BIST port.
  assign sram_bist_en = enable_pin | test_mode;
  assign sram_bist_men = memory_enable_pin & ~test_mode;
  assign sram_bist_wen = write_pin;
  assign sram_bist_ren = read_pin;
  assign sram_bist_addr = address_pin;
  assign sram_bist_bm = {WIDTH{1'b1}};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_data
      if (bit_index % 2 == 0) begin : g_even
        assign sram_bist_din[bit_index] = even_bits_pin;
      end else begin : g_odd
        assign sram_bist_din[bit_index] = odd_bits_pin;
      end
    end
  endgenerate

  barito_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (enable_pin),
    .test_enable (test_mode),
    .gated_clk   (sram_bist_clk)
  );

  // READ TRACKING

  wire read_issued = enable_pin & memory_enable_pin & read_pin;

  reg read_returning;
  reg read_checking;
  reg expect_even_returning;
  reg expect_odd_returning;
  reg expect_even_checking;
  reg expect_odd_checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      read_checking <= 1'b0;
      expect_even_returning <= 1'b0;
      expect_odd_returning <= 1'b0;
      expect_even_checking <= 1'b0;
      expect_odd_checking <= 1'b0;
    end else begin
      read_returning <= read_issued;
      read_checking <= read_returning;
      expect_even_returning <= even_bits_pin;
      expect_odd_returning <= odd_bits_pin;
      expect_even_checking <= expect_even_returning;
      expect_odd_checking <= expect_odd_returning;
    end
  end

  assign capture_load = read_returning;

  // COMPARE

  wire [WIDTH-1:0] expected;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_expected
      if (bit_index % 2 == 0) begin : g_even
        assign expected[bit_index] = expect_even_checking;
      end else begin : g_odd
        assign expected[bit_index] = expect_odd_checking;
      end
    end
  endgenerate

  wire mismatch = |(capture_data ^ expected);

  reg fail_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
    end else if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (read_checking & mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign fail = fail_flag;

endmodule
