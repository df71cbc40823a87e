// Spine stream from one input port to one link partition, with its credits.
module barito_er_launch (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [11:0] time_next,
  input         load,
  input  [26:0] load_event,         // deadline, label, class, spare
  input         load_late,
  input         credit,
  output        free,
  output        idle,
  output        stream_valid,
  output [31:0] stream_data,
  output        stream_late
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  reg        held;
  reg [26:0] payload;
  reg        late;
  reg [1:0]  credits;
  reg        credit_returned;

  // SEND

  // A credit that returns in this cycle can be spent at once, which keeps the loop at three cycles.
  wire send = held & ((|credits) | credit_returned);
  wire late_next = late | ((payload[26:15] - time_next) >= 12'd2048);

  assign free = ~held | send;
  assign idle = ~held & (&credits);

  // LAUNCH REGISTER

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      late <= 1'b0;
    end else begin
      held <= load | (held & ~send);
      late <= load ? load_late : late_next;
    end
  end

  wire payload_clk;

  barito_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_open),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 27'd0;
    end else begin
      payload <= load_event;
    end
  end

  // CREDITS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd3;
      credit_returned <= 1'b0;
    end else begin
      credits <= credits - {1'b0, send} + {1'b0, credit_returned};
      credit_returned <= credit;
    end
  end

  assign stream_valid = send;
  assign stream_data = {payload[26:2], 5'd0, payload[1:0]};
  assign stream_late = late;

endmodule
