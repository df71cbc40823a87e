// Wafer time base with a prescaler and slewed corrections.
module barito_er_time_base (
  input         clk,
  input         rst_n,
  input         time_sync,
  input  [11:0] preset,
  input  [15:0] divider,
  output [11:0] time_next,
  output [11:0] error_next
);

  reg [15:0] count;                 // cycles to the next tick
  reg        tick;                  // now advances at the end of this cycle
  reg [11:0] next;                  // time of the next cycle
  reg [11:0] error;

  // PRESCALER

  // The count runs down to zero and reloads TIME_DIV, so a new TIME_DIV takes effect at the next tick.
  wire [15:0] count_next = tick ? divider : count - 16'd1;
  wire tick_next = tick ? (divider == 16'd0) : (count == 16'd1);

  // CORRECTION

  wire error_positive = ~error[11] & (|error);
  wire error_negative = error[11];
  wire [11:0] error_slewed = error - {11'd0, error_positive} + {11'd0, error_negative & tick};
  // The wafer time of the next cycle is the preset plus this cycle's tick.
  wire [11:0] error_measured = preset + {11'd0, tick} - next;

  assign error_next = time_sync ? error_measured : error_slewed;

  // The sign tests are made on both candidates so that time_sync only drives the last muxes.
  wire slewed_positive = ~error_slewed[11] & (|error_slewed);
  wire measured_positive = ~error_measured[11] & (|error_measured);
  wire next_positive = time_sync ? measured_positive : slewed_positive;
  wire next_negative = time_sync ? error_measured[11] : error_slewed[11];

  // ADVANCE OF THE CYCLE AFTER NEXT

  wire [11:0] next_plus_one = next + 12'd1;
  wire [11:0] next_plus_two = next + 12'd2;
  reg  [11:0] after_next;

  always @* begin
    if (tick_next & next_positive) begin
      after_next = next_plus_two;
    end else if ((tick_next & ~next_negative) | next_positive) begin
      after_next = next_plus_one;
    end else begin
      after_next = next;
    end
  end

  // REGISTERS

  // With the prescaler and TIME_DIV both at zero the first cycle ticks, so time_next starts at one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
      tick <= 1'b1;
      next <= 12'd1;
      error <= 12'd0;
    end else begin
      count <= count_next;
      tick <= tick_next;
      next <= after_next;
      error <= error_next;
    end
  end

  assign time_next = next;

endmodule
