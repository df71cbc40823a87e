// Four-input arbiter, class first and round-robin within a class, with the grant register.
module barito_link_arbiter #(
  parameter QUEUE_DEPTH = 56
) (
  input             clk,
  input             rst_n,
  input  [3:0]      head_valid,
  input  [107:0]    head_event,       // four 27-bit heads, input 0 in the low bits
  input  [3:0]      head_late_next,
  input  [6:0]      queue_level,
  input             read_valid,
  input             insert_valid,
  input             table_next,
  input             bist_active,
  output [3:0]      pop,
  output            grant_valid,
  output [26:0]     grant_event,
  output            grant_late
);

  // ADMISSION

  // Every event past the arbiter already owns a queue entry, so the insert never stalls.
  wire [7:0] committed = {1'b0, queue_level} + {7'd0, grant_valid} + {7'd0, read_valid} + {7'd0, insert_valid};
  wire room = committed < QUEUE_DEPTH;
  wire allow = room & ~table_next & ~bist_active;

  // HIGHEST CLASS

  wire [1:0] class0 = head_event[3:2];
  wire [1:0] class1 = head_event[30:29];
  wire [1:0] class2 = head_event[57:56];
  wire [1:0] class3 = head_event[84:83];

  wire [3:0] is_class3 = head_valid & {class3 == 2'd3, class2 == 2'd3, class1 == 2'd3, class0 == 2'd3};
  wire [3:0] is_class2 = head_valid & {class3 == 2'd2, class2 == 2'd2, class1 == 2'd2, class0 == 2'd2};
  wire [3:0] is_class1 = head_valid & {class3 == 2'd1, class2 == 2'd1, class1 == 2'd1, class0 == 2'd1};

  reg [3:0] eligible;

  always @* begin
    if (|is_class3) begin
      eligible = is_class3;
    end else if (|is_class2) begin
      eligible = is_class2;
    end else if (|is_class1) begin
      eligible = is_class1;
    end else begin
      eligible = head_valid;
    end
  end

  // ROUND ROBIN

  reg  [3:0] after_last;            // inputs behind the last winner
  wire [3:0] eligible_after = eligible & after_last;
  wire [3:0] candidates = (|eligible_after) ? eligible_after : eligible;
  wire [3:0] first_candidate;

  assign first_candidate[0] = candidates[0];
  assign first_candidate[1] = candidates[1] & ~candidates[0];
  assign first_candidate[2] = candidates[2] & ~|candidates[1:0];
  assign first_candidate[3] = candidates[3] & ~|candidates[2:0];

  wire [3:0] grant = first_candidate & {4{allow}};
  wire granted = |grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= 4'b0000;
    end else if (granted) begin
      after_last <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
    end
  end

  // GRANT REGISTER

  wire [26:0] winner_event = ({27{grant[0]}} & head_event[26:0])
                           | ({27{grant[1]}} & head_event[53:27])
                           | ({27{grant[2]}} & head_event[80:54])
                           | ({27{grant[3]}} & head_event[107:81]);
  wire winner_late = |(grant & head_late_next);

  reg        grant_valid_q;
  reg [26:0] grant_event_q;
  reg        grant_late_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_event_q <= 27'd0;
      grant_late_q <= 1'b0;
    end else begin
      grant_valid_q <= granted;
      grant_event_q <= winner_event;
      grant_late_q <= winner_late;
    end
  end

  assign pop = grant;
  assign grant_valid = grant_valid_q;
  assign grant_event = grant_event_q;
  assign grant_late = grant_late_q;

endmodule
