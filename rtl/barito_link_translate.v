// Label translation: SRAM access, capture registers and the events beside them.
module barito_link_translate (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [11:0] time_next,
  input         grant_valid,
  input  [26:0] grant_event,
  input         grant_late,
  input         table_op,
  input         table_sram,
  input         table_write,
  input  [8:0]  table_word,
  input  [31:0] table_wdata,
  input  [1:0]  table_wmask,
  input         table_read_return,
  output        sram0_men,
  output        sram0_wen,
  output        sram0_ren,
  output        sram1_men,
  output        sram1_wen,
  output        sram1_ren,
  output [8:0]  sram_addr,
  output [31:0] sram_din,
  output [31:0] sram_bm,
  input  [31:0] sram0_dout,
  input  [31:0] sram1_dout,
  input         capture0_load,
  input         capture1_load,
  output [31:0] capture0,
  output [31:0] capture1,
  output [31:0] table_read0,
  output [31:0] table_read1,
  output        read_valid,
  output        insert_valid,
  output        insert_late,
  output [31:0] insert_event
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  // SRAM PORTS

  // The arbiter gives no grant in the cycle before a table access, so both never meet.
  wire lookup0 = grant_valid & ~grant_event[14];
  wire lookup1 = grant_valid & grant_event[14];
  wire table0 = table_op & ~table_sram;
  wire table1 = table_op & table_sram;

  assign sram0_men = lookup0 | table0;
  assign sram0_wen = table0 & table_write;
  assign sram0_ren = lookup0 | (table0 & ~table_write);
  assign sram1_men = lookup1 | table1;
  assign sram1_wen = table1 & table_write;
  assign sram1_ren = lookup1 | (table1 & ~table_write);
  assign sram_addr = table_op ? table_word : grant_event[13:5];
  assign sram_din = table_wdata;
  assign sram_bm = {{16{table_wmask[1]}}, {16{table_wmask[0]}}};

  // READ STAGE

  wire [11:0] grant_until_next = grant_event[26:15] - time_next;
  wire read_clk;

  reg        read_valid_q;
  reg [11:0] read_deadline;
  reg        read_half;
  reg        read_sram;
  reg [1:0]  read_class;
  reg [1:0]  read_spare;
  reg        read_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= grant_valid;
    end
  end

  barito_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (gate_open),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_deadline <= 12'd0;
      read_half <= 1'b0;
      read_sram <= 1'b0;
      read_class <= 2'd0;
      read_spare <= 2'd0;
      read_late <= 1'b0;
    end else begin
      read_deadline <= grant_event[26:15];
      read_half <= grant_event[4];
      read_sram <= grant_event[14];
      read_class <= grant_event[3:2];
      read_spare <= grant_event[1:0];
      read_late <= grant_late | grant_until_next[11];
    end
  end

  // CAPTURE REGISTERS

  // The read data pins feed these flops with nothing between, so loads go through clock gates.
  wire capture0_enable = (read_valid_q & ~read_sram) | capture0_load;
  wire capture1_enable = (read_valid_q & read_sram) | capture1_load;
  wire capture0_clk;
  wire capture1_clk;
  reg [31:0] capture0_q;
  reg [31:0] capture1_q;

  barito_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (capture0_enable),
    .test_enable (test_mode),
    .gated_clk   (capture0_clk)
  );

  barito_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (capture1_enable),
    .test_enable (test_mode),
    .gated_clk   (capture1_clk)
  );

  always @(posedge capture0_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0_q <= 32'd0;
    end else begin
      capture0_q <= sram0_dout;
    end
  end

  always @(posedge capture1_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture1_q <= 32'd0;
    end else begin
      capture1_q <= sram1_dout;
    end
  end

  assign capture0 = capture0_q;
  assign capture1 = capture1_q;

  // TABLE READ REGISTERS

  wire table_read0_enable = table_read_return & ~table_sram;
  wire table_read1_enable = table_read_return & table_sram;
  wire table_read0_clk;
  wire table_read1_clk;
  reg [31:0] table_read0_q;
  reg [31:0] table_read1_q;

  barito_clock_gate u_table_read0_gate (
    .clk         (clk),
    .enable      (table_read0_enable),
    .test_enable (test_mode),
    .gated_clk   (table_read0_clk)
  );

  barito_clock_gate u_table_read1_gate (
    .clk         (clk),
    .enable      (table_read1_enable),
    .test_enable (test_mode),
    .gated_clk   (table_read1_clk)
  );

  always @(posedge table_read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read0_q <= 32'd0;
    end else begin
      table_read0_q <= sram0_dout;
    end
  end

  always @(posedge table_read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read1_q <= 32'd0;
    end else begin
      table_read1_q <= sram1_dout;
    end
  end

  assign table_read0 = table_read0_q;
  assign table_read1 = table_read1_q;

  // INSERT STAGE

  wire [11:0] read_until_next = read_deadline - time_next;
  wire insert_clk;

  reg        insert_valid_q;
  reg [11:0] insert_deadline;
  reg  [3:0] insert_select;         // capture1 high, capture1 low, capture0 high, capture0 low
  reg [1:0]  insert_class;
  reg [1:0]  insert_spare;
  reg        insert_late_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= read_valid_q;
    end
  end

  barito_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (gate_open),
    .gated_clk   (insert_clk)
  );

  always @(posedge insert_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_deadline <= 12'd0;
      insert_select <= 4'b0001;
      insert_class <= 2'd0;
      insert_spare <= 2'd0;
      insert_late_q <= 1'b0;
    end else begin
      insert_deadline <= read_deadline;
      insert_select <= {read_sram & read_half, read_sram & ~read_half, ~read_sram & read_half, ~read_sram & ~read_half};
      insert_class <= read_class;
      insert_spare <= read_spare;
      insert_late_q <= read_late | read_until_next[11];
    end
  end

  // The half is selected one-hot from a register, which keeps a single AND-OR ahead of the broadcast
  // into every queue entry.
  wire [15:0] synapse = ({16{insert_select[0]}} & capture0_q[15:0])
                      | ({16{insert_select[1]}} & capture0_q[31:16])
                      | ({16{insert_select[2]}} & capture1_q[15:0])
                      | ({16{insert_select[3]}} & capture1_q[31:16]);

  assign read_valid = read_valid_q;
  assign insert_valid = insert_valid_q;
  assign insert_late = insert_late_q;
  assign insert_event = {insert_deadline, synapse, insert_class, insert_spare};

endmodule
