// Three-entry receive buffer of one spine stream, kept as a ring of slots.
module barito_link_rx_buffer (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [11:0] time_next,
  input         write,
  input  [31:0] write_event,
  input         write_late,
  input         pop,
  output        head_valid,
  output [26:0] head_event,       // deadline, label, class, spare
  output        head_late_next,
  output        credit
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  // INCOMING EVENT

  // Reserved bits 6:2 are dropped here.
  wire [26:0] incoming = {write_event[31:9], write_event[8:7], write_event[1:0]};
  wire [11:0] incoming_until_next = write_event[31:20] - time_next;
  wire incoming_late_next = write_late | incoming_until_next[11];

  // SLOTS

  // An event stays in the slot that it was written to, and a pop moves only the read slot. Each entry
  // then loads on a write alone, a port and a register, since the pop ends the arbiter's whole decision
  // and is too deep for a clock gate's enable.
  reg  [2:0] read_slot;             // one-hot, slot of the head
  reg  [2:0] write_slot;            // one-hot, slot of the next write
  reg  [2:0] valid;
  reg  [2:0] late;

  wire [2:0] write_here = {3{write}} & write_slot;
  wire [2:0] pop_here = {3{pop}} & read_slot;

  // ENTRIES

  wire entry0_clk;
  wire entry1_clk;
  wire entry2_clk;
  reg  [26:0] entry0;
  reg  [26:0] entry1;
  reg  [26:0] entry2;

  barito_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (write_here[0]),
    .test_enable (gate_open),
    .gated_clk   (entry0_clk)
  );

  barito_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (write_here[1]),
    .test_enable (gate_open),
    .gated_clk   (entry1_clk)
  );

  barito_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (write_here[2]),
    .test_enable (gate_open),
    .gated_clk   (entry2_clk)
  );

  always @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= 27'd0;
    end else begin
      entry0 <= incoming;
    end
  end

  always @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= 27'd0;
    end else begin
      entry1 <= incoming;
    end
  end

  always @(posedge entry2_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry2 <= 27'd0;
    end else begin
      entry2 <= incoming;
    end
  end

  // LATENESS

  wire [11:0] until_next0 = entry0[26:15] - time_next;
  wire [11:0] until_next1 = entry1[26:15] - time_next;
  wire [11:0] until_next2 = entry2[26:15] - time_next;
  wire [2:0]  late_update = late | {until_next2[11], until_next1[11], until_next0[11]};

  // POINTERS AND FLAGS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 3'b001;
      write_slot <= 3'b001;
      valid <= 3'b000;
      late <= 3'b000;
    end else begin
      read_slot <= pop ? {read_slot[1:0], read_slot[2]} : read_slot;
      write_slot <= write ? {write_slot[1:0], write_slot[2]} : write_slot;
      valid <= (valid & ~pop_here) | write_here;
      late <= (late_update & ~write_here) | ({3{incoming_late_next}} & write_here);
    end
  end

  // CREDIT RETURN

  reg credit_pulse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= pop;
    end
  end

  // HEAD

  assign head_valid = |(valid & read_slot);
  assign head_event = ({27{read_slot[0]}} & entry0)
                    | ({27{read_slot[1]}} & entry1)
                    | ({27{read_slot[2]}} & entry2);
  assign head_late_next = |(late_update & read_slot);
  assign credit = credit_pulse;

endmodule
