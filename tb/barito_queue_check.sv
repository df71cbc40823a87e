// The valid entries of a link queue form one run from its head, and its late entries a run within it.
module barito_queue_check #(
  parameter QUEUE_DEPTH = 43
) (
  input                   clk,
  input                   rst_n,
  input [QUEUE_DEPTH-1:0] head,
  input [QUEUE_DEPTH-1:0] valid,
  input [QUEUE_DEPTH-1:0] late
);

  wire [QUEUE_DEPTH-1:0] late_entries = valid & late;

  // The queue's state means nothing until its reset has been low once, since a simulation may start
  // from random values with the synchronized reset already high.
  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  // ENTRIES FROM THE HEAD

  reg [QUEUE_DEPTH-1:0] valid_from_head;
  reg [QUEUE_DEPTH-1:0] late_from_head;
  integer shift;

  always @* begin
    valid_from_head = {QUEUE_DEPTH{1'b0}};
    late_from_head = {QUEUE_DEPTH{1'b0}};
    for (shift = 0; shift < QUEUE_DEPTH; shift = shift + 1)
      if (head[shift]) begin
        valid_from_head = valid_from_head | ({valid, valid} >> shift);
        late_from_head = late_from_head | ({late_entries, late_entries} >> shift);
      end
  end

  // A run from the head is a mask of low ones, which adding one clears.
  always @(posedge clk)
    if (reset_seen && rst_n) begin
      if (head == {QUEUE_DEPTH{1'b0}} || (head & (head - 1'b1)) != {QUEUE_DEPTH{1'b0}})
        $error("queue head %b is not one-hot", head);
      else if ((valid_from_head & (valid_from_head + 1'b1)) != {QUEUE_DEPTH{1'b0}})
        $error("valid entries %b leave an empty entry between the head %b and an event", valid, head);
      else if ((late_from_head & (late_from_head + 1'b1)) != {QUEUE_DEPTH{1'b0}})
        $error("late entries %b leave an on-time or empty entry between the head %b and a late one", late_entries, head);
    end

endmodule

// Marks the cycles in which a link counts three late drops.
module barito_drop_watch (
  input clk,
  input rst_n,
  input insert_dropped,
  input head_dropped,
  input withdraw
);

  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && rst_n && insert_dropped && head_dropped && withdraw)
      $display("drop watch: %m counts three late drops in one cycle");

endmodule

bind barito_link_queue barito_queue_check #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_order_check (
  .clk(clk), .rst_n(rst_n), .head(head), .valid(valid), .late(late));

bind barito_link_cfg barito_drop_watch u_drop_watch (
  .clk(clk), .rst_n(rst_n), .insert_dropped(insert_dropped), .head_dropped(head_dropped), .withdraw(withdraw));
