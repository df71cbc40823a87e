// Configuration port of the link: table access, drop and transfer counters.
module barito_link_cfg (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         cfg_req,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [1:0]  cfg_wmask,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  output        table_next,
  output        table_op,
  output        table_sram,
  output        table_write,
  output [8:0]  table_word,
  output [31:0] table_wdata,
  output [1:0]  table_wmask,
  output        table_read_return,
  input  [31:0] table_read0,
  input  [31:0] table_read1,
  input         insert_dropped,
  input         head_dropped,
  input         withdraw,
  input         transfer,
  input  [6:0]  level,
  output        busy
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  // REQUEST REGISTERS

  reg        request;
  reg        write_q;
  reg [10:0] address_q;
  reg [31:0] wdata_q;
  reg [1:0]  wmask_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Held after the request cycle, since a table access uses them two and three cycles later.
  wire request_clk;

  barito_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (gate_open),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      address_q <= 11'd0;
      wdata_q <= 32'd0;
      wmask_q <= 2'd0;
    end else begin
      write_q <= cfg_write;
      address_q <= cfg_addr;
      wdata_q <= cfg_wdata;
      wmask_q <= cfg_wmask;
    end
  end

  wire register_op = request & address_q[10];
  wire table_request = request & ~address_q[10];

  // TABLE ACCESS

  reg table_op_q;
  reg read_return;
  reg read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_op_q <= 1'b0;
      read_return <= 1'b0;
      read_done <= 1'b0;
    end else begin
      table_op_q <= table_request;
      read_return <= table_op_q & ~write_q;
      read_done <= read_return;
    end
  end

  assign table_next = table_request;
  assign table_op = table_op_q;
  assign table_sram = address_q[9];
  assign table_write = write_q;
  assign table_word = address_q[8:0];
  assign table_wdata = wdata_q;
  assign table_wmask = wmask_q;
  assign table_read_return = read_return;

  // COUNTERS

  // Drops and transfers are counted one cycle late, which keeps the lateness compares off the adders.
  reg [1:0] late_increment;
  reg       sent_increment;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_increment <= 2'd0;
      sent_increment <= 1'b0;
    end else begin
      late_increment <= {1'b0, insert_dropped} + {1'b0, head_dropped} + {1'b0, withdraw};
      sent_increment <= transfer;
    end
  end

  // A read or a write of a counter clears it in the cycle in which rdata_q samples it.
  wire clear_late_drops = register_op & (address_q[1:0] == 2'd0);
  wire clear_sent = register_op & (address_q[1:0] == 2'd1);

  // The drop counter adds one and then the drops beyond the first, so that it changes at every edge
  // that its gate passes.
  wire [1:0] late_extra = late_increment - 2'd1;
  wire late_drops_enable = clear_late_drops | (|late_increment);
  wire sent_enable = clear_sent | sent_increment;
  wire late_drops_clk;
  wire sent_clk;
  reg [31:0] late_drops;
  reg [31:0] sent;

  barito_clock_gate u_late_drops_gate (
    .clk         (clk),
    .enable      (late_drops_enable),
    .test_enable (gate_open),
    .gated_clk   (late_drops_clk)
  );

  barito_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (sent_enable),
    .test_enable (gate_open),
    .gated_clk   (sent_clk)
  );

  // A read keeps the increment of its own cycle, which the value read does not hold, so no event
  // is lost or counted twice. A clearing write wins over that increment.
  always @(posedge late_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drops <= 32'd0;
    end else if (clear_late_drops) begin
      late_drops <= write_q ? 32'd0 : {30'd0, late_increment};
    end else begin
      late_drops <= late_drops + 32'd1 + {30'd0, late_extra};
    end
  end

  always @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 32'd0;
    end else if (clear_sent) begin
      sent <= write_q ? 32'd0 : {31'd0, sent_increment};
    end else begin
      sent <= sent + 32'd1;
    end
  end

  // ANSWER

  reg [31:0] register_value;

  always @* begin
    case (address_q[1:0])
      2'd0: register_value = late_drops;
      2'd1: register_value = sent;
      2'd2: register_value = {25'd0, level};
      default: register_value = 32'd0;
    endcase
  end

  reg        ack_q;
  reg [31:0] rdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= register_op | (table_op_q & write_q) | read_done;
    end
  end

  // The answer is zero outside the cycle of a read acknowledge, because the top ORs the answers of
  // the four partitions into one bus. It loads for each answer and again in the cycle of every
  // acknowledge, which returns it to zero.
  wire register_read = register_op & ~write_q;
  wire [31:0] table_value = address_q[9] ? table_read1 : table_read0;
  wire answer_enable = register_read | read_done | ack_q;
  wire answer_clk;

  barito_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_enable),
    .test_enable (gate_open),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= ({32{register_read}} & register_value) | ({32{read_done}} & table_value);
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;
  assign busy = table_request | table_op_q | read_return | read_done;

endmodule
