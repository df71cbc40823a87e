// Link output register that withdraws an event once it turns late.
module barito_link_output (
  input         clk,
  input         rst_n,
  input  [11:0] time_now,
  input  [1:0]  time_step,         // time_next - time_now, 0 to 2
  input         head_take,
  input  [31:0] head_event,
  input         head_late_next,
  input         link_ready,
  output        link_valid,
  output [31:0] link_data,
  output        empty,
  output        transfer,
  output        withdraw
);

  reg        valid_q;
  reg [31:0] data_q;

  // LATENESS

  // The held event is on time, so it turns late exactly when its key is below the step.
  wire [11:0] deadline = data_q[31:20];
  wire [11:0] time_plus_one = time_now + 12'd1;
  wire key_zero = deadline == time_now;
  wire key_one = deadline == time_plus_one;
  wire turns_late = (key_zero & |time_step) | (key_one & time_step[1]);

  // TRANSFER AND WITHDRAWAL

  wire sent = valid_q & link_ready;
  wire held_turns_late = valid_q & ~link_ready & turns_late;

  // The register holds only events that are on time in the current cycle, so its valid is also its late bit.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (head_take) begin
      valid_q <= ~head_late_next;
    end else if (valid_q) begin
      valid_q <= ~link_ready & ~turns_late;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 32'd0;
    end else if (head_take) begin
      data_q <= head_event;
    end
  end

  assign link_valid = valid_q;
  assign link_data = data_q;
  assign empty = ~valid_q;
  assign transfer = sent;
  assign withdraw = held_turns_late | (head_take & head_late_next);

endmodule
