// THE FABRIC'S RESET
// The macro has no reset pin, yet the fabric's reset may cut a BIST run at any access. Each bench
// that cuts a run places one barito_sram_reset_view beside the design and drives it with the
// design's clk, rst_n and test_mode. In func and bist every register enters reset just after the
// fourth rising edge of clk counted from the first that samples rst_n low, and leaves it after the
// fourth counted from the first that samples it high (Barito-ER integration notes, section Reset).
// The view sets reset_after_edge to that state after each edge, in the edge's own time step before
// any register of the design moves. In test_mode the reset acts at once and A_BIST_EN is held
// high, so no fall needs the view there. Without a view the flag stays low.
package barito_sram_reset;
  bit reset_after_edge = 1'b0;
endpackage

module barito_sram_reset_view (
  input clk,
  input rst_n,
  input test_mode
);

  reg [3:0] samples = 4'b1111;     // rst_n at the last four edges, the last in bit 0

  always @(posedge clk) begin
    samples = {samples[2:0], rst_n};
    barito_sram_reset::reset_after_edge = samples[3] === 1'b0 && test_mode === 1'b0;
  end

endmodule

module barito_sram_model #(
  parameter WIDTH = 16
) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]       A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input              A_DLY,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]       A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

  localparam HALVES = WIDTH / 16;
  localparam BIST_OPS = 2 * 5 * 512;

  reg [WIDTH-1:0] memory [0:511];
  reg [WIDTH-1:0] read_data;
  assign A_DOUT = read_data;

  // PORT SELECT

  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // FAULTS

  // A fault is armed by a plusarg (+sram_short, +sram_stuck1 or +sram_stuck0)
  // that gives a 16-bit marker, and lands in the macro that later takes a
  // functional write of that marker. The bench so selects a macro through the
  // address map, not by its instance path. Faults act on writes only, so words
  // written before the marker keep serving traffic.
  reg         short_wanted;
  reg         stuck_wanted;
  reg         stuck_value;
  reg [15:0]  short_marker;
  reg [15:0]  stuck_marker;
  reg         short_armed;
  reg         stuck_armed;
  reg [8:0]   stuck_address;
  integer     short_bit;
  integer     stuck_bit;

  task parse_faults;
    begin
      short_wanted = $value$plusargs("sram_short=%h", short_marker);
      stuck_wanted = 0;
      stuck_value = 0;
      if ($value$plusargs("sram_stuck1=%h", stuck_marker)) begin
        stuck_wanted = 1;
        stuck_value = 1;
      end else if ($value$plusargs("sram_stuck0=%h", stuck_marker)) begin
        stuck_wanted = 1;
      end
      if (!short_wanted)
        short_marker = 0;
      if (!stuck_wanted)
        stuck_marker = 0;
    end
  endtask

  function [WIDTH-1:0] apply_faults;
    input [WIDTH-1:0] word;
    input [8:0]       word_address;
    reg   [WIDTH-1:0] result;
    reg               joined;
    begin
      result = word;
      if (short_armed) begin
        joined = result[short_bit] & result[short_bit + 1];
        result[short_bit] = joined;
        result[short_bit + 1] = joined;
      end
      if (stuck_armed && word_address == stuck_address)
        result[stuck_bit] = stuck_value;
      apply_faults = result;
    end
  endfunction

  task arm_faults;
    integer half;
    begin
      for (half = 0; half < HALVES; half = half + 1) begin
        if (A_BM[16 * half +: 16] == 16'hFFFF) begin
          if (short_wanted && !short_armed && A_DIN[16 * half +: 16] == short_marker) begin
            short_armed = 1;
            short_bit = 16 * half + 6;
            $display("%m: bits %0d and %0d shorted", short_bit, short_bit + 1);
          end
          if (stuck_wanted && !stuck_armed && A_DIN[16 * half +: 16] == stuck_marker) begin
            stuck_armed = 1;
            stuck_bit = 16 * half + 9;
            stuck_address = A_ADDR;
            $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, A_ADDR, stuck_value);
          end
        end
      end
    end
  endtask

  // POWER-UP

  integer word_index;
  initial begin
    parse_faults;
    short_armed = 0;
    stuck_armed = 0;
    stuck_address = 0;
    short_bit = 0;
    stuck_bit = 0;
    // Contents are unknown at power-up, so they start as X where the
    // simulator has four states and as random words where it has two.
    for (word_index = 0; word_index < 512; word_index = word_index + 1)
      memory[word_index] = $isunknown(1'bx) ? {WIDTH{1'bx}} : random_word(0);
    read_data = $isunknown(1'bx) ? {WIDTH{1'bx}} : random_word(0);
  end

  function [WIDTH-1:0] random_word;
    input dummy;
    integer half;
    begin
      for (half = 0; half < HALVES; half = half + 1)
        random_word[16 * half +: 16] = $urandom;
    end
  endfunction

  // ARRAY

  always @(posedge clock) begin
    if (enable === 1'b1 && write_enable === 1'b1) begin
      memory[address] <= apply_faults((memory[address] & ~bit_mask) | (write_data & bit_mask), address);
      if (read_enable === 1'b1)
        read_data <= apply_faults((memory[address] & ~bit_mask) | (write_data & bit_mask), address);
      if (A_BIST_EN === 1'b0)
        arm_faults;
    end else if (enable === 1'b1 && read_enable === 1'b1) begin
      read_data <= memory[address];
    end
  end

  // CHECKS

  // The macro takes no access in the cycle before and the cycle after
  // A_BIST_EN changes. Both clocks may rise in one time step, so an edge is
  // counted once per time.
  reg     edge_seen;
  reg     last_bist_en;
  reg     last_access;
  time    last_edge;
  time    fall_time;
  integer bist_reads;
  integer bist_writes;
  reg     access_now;
  reg     fall_in_reset;
  reg     aborted;
  reg     armed;
  integer quiet_edges;
  integer check_index;
  initial begin
    armed = 0;
    quiet_edges = 0;
    edge_seen = 0;
    last_bist_en = 0;
    last_access = 0;
    last_edge = 0;
    fall_time = 0;
    bist_reads = 0;
    bist_writes = 0;
    fall_in_reset = 0;
    aborted = 0;
  end

  // BIST accesses are counted at the BIST clock alone. With delays the two clocks rise at different
  // times, and the edge check below would see a cycle twice.
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1)
      bist_writes = bist_writes + 1;
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_REN === 1'b1)
      bist_reads = bist_reads + 1;
  end

  // A reset in func and bist drops A_BIST_EN just after a clock edge, at any
  // access of a run, the last one included. The macro has no reset pin, so
  // the fall is told from the controller's own exit by the bench's reset
  // view (above), which gives the edges after which the fabric is in reset. A fall between two edges comes from test_mode, which holds
  // A_BIST_EN high, or from the delays of a timed run. A run cut either way
  // is exempt from the guard and the run checks. Every other fall must come
  // after an idle cycle and end a whole run, so a controller that ends a run
  // early or drops A_BIST_EN with its last access is an error.
  always @(negedge A_BIST_EN) begin
    fall_time = $time;
    fall_in_reset = barito_sram_reset::reset_after_edge;
  end

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (!edge_seen || $time != last_edge) begin
      aborted = edge_seen && last_bist_en === 1'b1 && A_BIST_EN === 1'b0 &&
                ((fall_time != last_edge && fall_time != $time) || fall_in_reset);
      access_now = (A_MEN === 1'b1 && (A_REN === 1'b1 || A_WEN === 1'b1)) ||
                   (A_BIST_MEN === 1'b1 && (A_BIST_REN === 1'b1 || A_BIST_WEN === 1'b1));
      // Gate-level runs start from random register states, so the checks wait for two quiet edges
      // with the BIST port off, which the reset gives.
      if (!armed) begin
        quiet_edges = (A_BIST_EN === 1'b0 && !access_now) ? quiet_edges + 1 : 0;
        armed = quiet_edges >= 2;
        bist_writes = 0;
        bist_reads = 0;
      end
      if (armed && edge_seen && A_BIST_EN !== last_bist_en && !$isunknown(last_bist_en) && !aborted &&
          (access_now || last_access))
        $error("%m: access within one cycle of A_BIST_EN changing to %b", A_BIST_EN);
      if (armed && access_now && A_DLY !== 1'b1)
        $error("%m: A_DLY is not tied high");
      if (armed && edge_seen && last_bist_en === 1'b1 && A_BIST_EN === 1'b0 && !aborted) begin
        if (bist_writes + bist_reads != 0 && (bist_writes != BIST_OPS || bist_reads != BIST_OPS))
          $error("%m: BIST made %0d writes and %0d reads, expected %0d of each", bist_writes, bist_reads, BIST_OPS);
        if (!stuck_armed && bist_writes != 0)
          for (check_index = 0; check_index < 512; check_index = check_index + 1)
            if (memory[check_index] !== {WIDTH{1'b0}})
              $error("%m: word %0d is %h after BIST", check_index, memory[check_index]);
      end
      if (edge_seen && last_bist_en === 1'b1 && A_BIST_EN === 1'b0) begin
        bist_writes = 0;
        bist_reads = 0;
      end
      last_bist_en = A_BIST_EN;
      last_access = access_now;
      last_edge = $time;
      edge_seen = 1;
    end
  end

endmodule
