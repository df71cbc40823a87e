// The late entries of a link queue form one run at its head, entry 0.
module barito_queue_check #(
  parameter QUEUE_DEPTH = 43
) (
  input                   clk,
  input                   rst_n,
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

  // A run from entry 0 is a mask of low ones, which adding one clears.
  always @(posedge clk)
    if (reset_seen && rst_n && (late_entries & (late_entries + 1'b1)) != 0)
      $error("late entries %b leave an on-time or empty entry ahead of a late one", late_entries);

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
  .clk(clk), .rst_n(rst_n), .valid(valid), .late(late));

bind barito_link_cfg barito_drop_watch u_drop_watch (
  .clk(clk), .rst_n(rst_n), .insert_dropped(insert_dropped), .head_dropped(head_dropped), .withdraw(withdraw));
