// Three-entry receive buffer of one spine stream, head always in entry 0.
module barito_link_rx_buffer (
  input         clk,
  input         rst_n,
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

  // INCOMING EVENT

  // Reserved bits 6:2 are dropped here.
  wire [26:0] incoming = {write_event[31:9], write_event[8:7], write_event[1:0]};
  wire [11:0] incoming_until_next = write_event[31:20] - time_next;
  wire incoming_late_next = write_late | incoming_until_next[11];

  // ENTRIES

  reg  [2:0]  valid;
  reg  [2:0]  late;
  reg  [26:0] entry0;
  reg  [26:0] entry1;
  reg  [26:0] entry2;

  wire [11:0] until_next0 = entry0[26:15] - time_next;
  wire [11:0] until_next1 = entry1[26:15] - time_next;
  wire [11:0] until_next2 = entry2[26:15] - time_next;
  wire [2:0]  late_update = late | {until_next2[11], until_next1[11], until_next0[11]};

  // Entries after the pop, before the write.
  wire [2:0] valid_shifted = pop ? {1'b0, valid[2:1]} : valid;
  wire [2:0] late_shifted = pop ? {1'b0, late_update[2:1]} : late_update;
  wire [2:0] write_here = {3{write}} & ~valid_shifted & {valid_shifted[1:0], 1'b1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'b000;
      late <= 3'b000;
    end else begin
      valid <= valid_shifted | write_here;
      late <= (late_shifted & ~write_here) | ({3{incoming_late_next}} & write_here);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= 27'd0;
    end else if (write_here[0]) begin
      entry0 <= incoming;
    end else if (pop) begin
      entry0 <= entry1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= 27'd0;
    end else if (write_here[1]) begin
      entry1 <= incoming;
    end else if (pop) begin
      entry1 <= entry2;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry2 <= 27'd0;
    end else if (write_here[2]) begin
      entry2 <= incoming;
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

  assign head_valid = valid[0];
  assign head_event = entry0;
  assign head_late_next = late_update[0];
  assign credit = credit_pulse;

endmodule
