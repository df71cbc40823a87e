// Queue and link output register of release 2.0 against release 1.2's, fed the same inputs.
module release_queue_miter #(
  parameter QUEUE_DEPTH = 43
) (
  input         clk,
  input         reset_n,
  input         test_mode,
  input  [11:0] time_next,
  input         insert_valid,
  input         insert_late,
  input  [31:0] insert_event,
  input         link_ready
);

  // DESIGNS

  wire        gold_link_valid;
  wire [31:0] gold_link_data;
  wire [6:0]  gold_queue_level;
  wire        gate_link_valid;
  wire [31:0] gate_link_data;
  wire [6:0]  gate_queue_level;

  gold_link #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) gold (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .time_next    (time_next),
    .insert_valid (insert_valid),
    .insert_late  (insert_late),
    .insert_event (insert_event),
    .link_ready   (link_ready),
    .link_valid   (gold_link_valid),
    .link_data    (gold_link_data),
    .queue_level  (gold_queue_level)
  );

  gate_link #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) gate (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .time_next    (time_next),
    .insert_valid (insert_valid),
    .insert_late  (insert_late),
    .insert_event (insert_event),
    .link_ready   (link_ready),
    .link_valid   (gate_link_valid),
    .link_data    (gate_link_data),
    .queue_level  (gate_queue_level)
  );

  // ENVIRONMENT HISTORY

  reg        started = 1'b0;
  reg        reset_before;              // reset asserted in the previous cycle
  reg [11:0] time_before;               // time_next of the previous cycle

  always @(posedge clk) begin
    started <= 1'b1;
    reset_before <= ~reset_n;
    time_before <= time_next;
  end

  // The time of the current cycle is 0 in reset and in the first cycle after it.
  wire [11:0] time_current = (~reset_n | reset_before) ? 12'd0 : time_before;
  wire [11:0] time_step = time_next - time_before;
  wire [11:0] insert_key = insert_event[31:20] - time_current;

  // ENVIRONMENT RULES

  // Scan mode is left out. With test_mode high every entry gate is open and the kept entries load
  // zero, so the queue holds no events that either release could be compared on.
  always @* begin
    assume (!test_mode);
    if (!started) begin
      assume (!reset_n);
    end
    if (started && reset_n && reset_before) begin
      assume (time_next == 12'd1);
    end
    if (started && reset_n && !reset_before) begin
      assume (time_step <= 12'd2);
    end
    if (reset_n && insert_valid && !insert_late) begin
      assume (!insert_key[11]);
    end
  end

  // OUTPUTS

  always @* begin
    assert (gold_link_valid == gate_link_valid);
    assert (gold_link_data == gate_link_data);
    assert (gold_queue_level == gate_queue_level);
    assert (gold.head_dropped == gate.head_dropped);
    assert (gold.insert_dropped == gate.insert_dropped);
    assert (gold.transfer == gate.transfer);
    assert (gold.withdraw == gate.withdraw);
    assert (!gold.queue_head_late_next);
    assert (!gate.queue_head_late_next);
  end

  // STATE LEMMAS

  wire [11:0] output_key = gate.u_output.data_q[31:20] - time_current;

  // These hold in every reachable state and make the induction step close. Invalid entries may
  // disagree in their late bits, which nothing reads.
  always @* begin
    assert (gate.time_now == time_current);
    assert (gold.u_queue.level_q == gate.u_queue.level_q);
    assert (gold.u_queue.valid == gate.u_queue.valid);
    assert (gold.u_output.valid_q == gate.u_output.valid_q);
    assert (gold.u_output.data_q == gate.u_output.data_q);
    if (gate.u_output.valid_q) begin
      assert (!output_key[11]);
    end
  end

  genvar i;
  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_entry
      wire        valid = gate.u_queue.valid[i];
      wire        late = gate.u_queue.late[i];
      wire [31:0] data = gate.u_queue.g_entry[i].data;
      wire [11:0] key = data[31:20] - time_current;

      always @* begin
        assert (gold.u_queue.g_entry[i].data == data);
        if (valid) begin
          assert (gold.u_queue.late[i] == late);
        end
        if (valid && !late) begin
          assert (!key[11]);
        end
      end
    end

    // Entries are valid from the head, late ones first, and the on-time ones sorted by key.
    for (i = 1; i < QUEUE_DEPTH; i = i + 1) begin : g_order
      wire [11:0] after_ahead = g_entry[i].data[31:20] - g_entry[i-1].data[31:20];

      always @* begin
        if (g_entry[i].valid) begin
          assert (g_entry[i-1].valid);
        end
        if (g_entry[i].valid && g_entry[i].late) begin
          assert (g_entry[i-1].late);
        end
        if (g_entry[i].valid && !g_entry[i-1].late) begin
          assert (!after_ahead[11]);
        end
      end
    end
  endgenerate

endmodule
