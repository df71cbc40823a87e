// Ring queue of release 2.2 against release 2.1's queue, fed the same inputs, compared at its ports.
`ifdef GOLD_ONLY
`define GOLD_RULE(name, x) name: assert (x)
`define HINT(name, x)
`define HINT_FROM_HEAD(name, x)
`define HEAD_CHECK(name, x)
`define RING_CHECK(name, x)
`elsif HINT_ONLY
`define GOLD_RULE(name, x)
`define HINT(name, x) name: assert (x)
`define HINT_FROM_HEAD(name, x)
`define HEAD_CHECK(name, x)
`define RING_CHECK(name, x)
`elsif HINT_FROM_HEAD_ONLY
`define GOLD_RULE(name, x)
`define HINT(name, x) name: assume (x)
`define HINT_FROM_HEAD(name, x) name: assert (x)
`define HEAD_CHECK(name, x)
`define RING_CHECK(name, x)
`elsif PORTS_ONLY
`define GOLD_RULE(name, x)
`define HINT(name, x)
`define HINT_FROM_HEAD(name, x)
`define HEAD_CHECK(name, x)
`define RING_CHECK(name, x) name: assert (x)
`elsif RING_STEP
`define GOLD_RULE(name, x) name: assume (x)
`define HINT(name, x) name: assume (x)
`define HINT_FROM_HEAD(name, x) name: assume (x)
`define HEAD_CHECK(name, x) name: assert (x)
`define RING_CHECK(name, x) name: assert (x)
`endif

module ring_queue_miter #(
  parameter QUEUE_DEPTH = 43
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input  [1:0]  time_step,
  input         insert_valid,
  input         insert_late,
  input  [31:0] insert_event,
  input         output_empty
);

  localparam N = QUEUE_DEPTH;

  // CURRENT TIME

  // The partition's time_now register steps by time_step in every cycle. Keys are differences, so the
  // time of the first cycle is left free.
  reg [11:0] time_now;

  always @(posedge clk) begin
    time_now <= time_now + {10'd0, time_step};
  end

  // DESIGNS

  wire        gold_take;
  wire [31:0] gold_event;
  wire        gold_late_next;
  wire        gold_dropped;
  wire        gold_insert_dropped;
  wire [6:0]  gold_level;
  wire        ring_take;
  wire [31:0] ring_event;
  wire        ring_late_next;
  wire        ring_dropped;
  wire        ring_insert_dropped;
  wire [6:0]  ring_level;

  gold_link_queue #(
    .QUEUE_DEPTH (N)
  ) gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .time_step      (time_step),
    .insert_valid   (insert_valid),
    .insert_late    (insert_late),
    .insert_event   (insert_event),
    .output_empty   (output_empty),
    .head_take      (gold_take),
    .head_event     (gold_event),
    .head_late_next (gold_late_next),
    .head_dropped   (gold_dropped),
    .insert_dropped (gold_insert_dropped),
    .level          (gold_level)
  );

  barito_link_queue #(
    .QUEUE_DEPTH (N)
  ) ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .time_step      (time_step),
    .insert_valid   (insert_valid),
    .insert_late    (insert_late),
    .insert_event   (insert_event),
    .output_empty   (output_empty),
    .head_take      (ring_take),
    .head_event     (ring_event),
    .head_late_next (ring_late_next),
    .head_dropped   (ring_dropped),
    .insert_dropped (ring_insert_dropped),
    .level          (ring_level)
  );

  // ENVIRONMENT RULES

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire [11:0] insert_key = insert_event[31:20] - time_now;

  // Scan mode is left out, since every entry gate is open in it. The arbiter grants only while the
  // queue's entries and the events in flight to it are fewer than QUEUE_DEPTH, so no event reaches a
  // queue that is full at the start of the cycle. The hint tasks leave the reset out, so that they
  // start from any register values.
  always @* begin
    assume (!test_mode);
`ifndef HINT_ONLY
`ifndef HINT_FROM_HEAD_ONLY
    if (!started) begin
      assume (!rst_n);
    end
`endif
`endif
    assume (time_step != 2'd3);
    if (insert_valid && !insert_late) begin
      assume (!insert_key[11]);
      assume (gold.level_q != N);
    end
  end

  // PORTS

  always @* begin
    `RING_CHECK(port_take, gold_take == ring_take);
    `RING_CHECK(port_event, gold_event == ring_event);
    `RING_CHECK(port_late_next, gold_late_next == ring_late_next);
    `RING_CHECK(port_dropped, gold_dropped == ring_dropped);
    `RING_CHECK(port_insert_dropped, gold_insert_dropped == ring_insert_dropped);
    `RING_CHECK(port_level, gold_level == ring_level);
  end

  // RING FROM ITS HEAD

  // Entry j counted from the ring's head, (head + j) mod N, next to release 2.1's entry j.
  wire [32*N-1:0] ring_data;
  wire [N-1:0]    ring_after;
  reg  [N-1:0]    valid_from_head;
  reg  [N-1:0]    late_from_head;
  reg  [32*N-1:0] data_from_head;
  reg  [N-1:0]    after_from_head;
  reg  [N-1:0]    key_zero_from_head;
  reg  [N-1:0]    key_one_from_head;
  integer shift;

  always @* begin
    valid_from_head = {N{1'b0}};
    late_from_head = {N{1'b0}};
    data_from_head = {32*N{1'b0}};
    after_from_head = {N{1'b0}};
    key_zero_from_head = {N{1'b0}};
    key_one_from_head = {N{1'b0}};
    for (shift = 0; shift < N; shift = shift + 1) begin
      if (ring.head[shift]) begin
        valid_from_head = valid_from_head | ({ring.valid, ring.valid} >> shift);
        late_from_head = late_from_head | ({ring.late, ring.late} >> shift);
        data_from_head = data_from_head | ({ring_data, ring_data} >> (32 * shift));
        after_from_head = after_from_head | ({ring_after, ring_after} >> shift);
        key_zero_from_head = key_zero_from_head | ({ring.key_zero, ring.key_zero} >> shift);
        key_one_from_head = key_one_from_head | ({ring.key_one, ring.key_one} >> shift);
      end
    end
  end

  // RELEASE 2.1 INVARIANTS

  // Release 2.1's valid entries form a prefix as long as the level, its late entries a prefix of those,
  // and its on-time entries are sorted by key below 2048. From these, the entries that stay ahead of an
  // on-time insertion and the entries that are late in the next cycle both form prefixes, and a new
  // event that turns late at this edge sorts ahead of every entry that stays on time, while any other
  // sorts behind every entry that turns late. The gold task proves them inductive on release 2.1
  // alone, and the ring task assumes them, which keeps its solver off the key arithmetic.
  wire [N-1:0] gold_late_soon = gold.valid & gold.late_update;
  wire [N-1:0] gold_on_time_next = gold.valid & ~gold.late_update;
  wire insert = insert_valid && !insert_late;

  always @* begin
    `GOLD_RULE(gold_level_bound, gold.level_q <= N);
  end

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : g_entry
      wire [31:0] data = gold.g_entry[i].data;
      wire [11:0] key = data[31:20] - time_now;

      always @* begin
        `GOLD_RULE(gold_valid_prefix, gold.valid[i] == (i < gold.level_q));
        if (gold.valid[i] && !gold.late[i]) begin
          `GOLD_RULE(gold_key_range, !key[11]);
        end
        if (insert && gold.insert_late_next && gold_on_time_next[i]) begin
          `GOLD_RULE(gold_late_new_ahead, !gold.before_new[i]);
        end
        if (insert && !gold.insert_late_next && gold_late_soon[i]) begin
          `GOLD_RULE(gold_on_time_new_behind, gold.before_new[i]);
        end
      end
    end

    for (i = 1; i < N; i = i + 1) begin : g_order
      wire [11:0] after_ahead = g_entry[i].data[31:20] - g_entry[i-1].data[31:20];

      always @* begin
        if (gold.valid[i] && gold.late[i]) begin
          `GOLD_RULE(gold_late_prefix, gold.late[i-1]);
        end
        if (gold.valid[i] && !gold.late[i-1]) begin
          `GOLD_RULE(gold_sorted, !after_ahead[11]);
        end
        if (gold_late_soon[i]) begin
          `GOLD_RULE(gold_late_soon_prefix, gold_late_soon[i-1]);
        end
        if (insert && gold.before_new[i]) begin
          `GOLD_RULE(gold_before_prefix, gold.before_new[i-1]);
        end
      end
    end
  endgenerate

  // STATE MAPPING

  // The ring holds release 2.1's entries from its one-hot head, with the same level. Empty entries may
  // differ in their late bits and data, which nothing reads.
  always @* begin
    `HEAD_CHECK(head_not_empty, ring.head != {N{1'b0}});
    `HEAD_CHECK(head_single, (ring.head & (ring.head - 1'b1)) == {N{1'b0}});
    `RING_CHECK(map_level, ring.level_q == gold.level_q);
    `RING_CHECK(map_valid, valid_from_head == gold.valid);
  end

  generate
    for (i = 0; i < N; i = i + 1) begin : g_mapping
      assign ring_data[32*i +: 32] = ring.g_entry[i].data;
      assign ring_after[i] = ring.g_compare[i].new_after[11];

      always @* begin
        if (gold.valid[i]) begin
          `RING_CHECK(map_late, late_from_head[i] == gold.late[i]);
          `RING_CHECK(map_data, data_from_head[32*i +: 32] == g_entry[i].data);
        end
      end
    end
  endgenerate

  // COMPARE HINTS

  // Both releases compare a deadline with the same arithmetic, so for any head h the ring's entry
  // (h + j) mod N and release 2.1's entry j give equal compare bits when their deadlines are equal.
  // The hint task checks that with all registers free, and the head hint task then checks the same
  // for the entries seen from a one-hot head. The other tasks assume both, so that their solver does
  // not search for them.
  wire head_one_hot = ring.head != {N{1'b0}} && (ring.head & (ring.head - 1'b1)) == {N{1'b0}};

  generate
    for (i = 0; i < N; i = i + 1) begin : g_hint_from_head
      wire same = data_from_head[32*i+20 +: 12] == g_entry[i].data[31:20];

      always @* begin
        if (head_one_hot && same) begin
          `HINT_FROM_HEAD(hint_after, after_from_head[i] == gold.g_compare[i].new_after[11]);
          `HINT_FROM_HEAD(hint_key_zero, key_zero_from_head[i] == gold.key_zero[i]);
          `HINT_FROM_HEAD(hint_key_one, key_one_from_head[i] == gold.key_one[i]);
        end
      end
    end

    genvar shift_hint;
    for (shift_hint = 0; shift_hint < N; shift_hint = shift_hint + 1) begin : g_head
      for (i = 0; i < N; i = i + 1) begin : g_hint
        localparam RING_ENTRY = (shift_hint + i) % N;
        wire same = ring.g_entry[RING_ENTRY].data[31:20] == g_entry[i].data[31:20];

        always @* begin
          if (ring.head[shift_hint] && same) begin
            `HINT(hint_entry_after, ring.g_compare[RING_ENTRY].new_after[11] == gold.g_compare[i].new_after[11]);
            `HINT(hint_entry_key_zero, ring.key_zero[RING_ENTRY] == gold.key_zero[i]);
            `HINT(hint_entry_key_one, ring.key_one[RING_ENTRY] == gold.key_one[i]);
          end
        end
      end
    end
  endgenerate

  // COMBINED STEPS

  // The cases of the combined take and insertion, each reached from reset in the cover task: the taken
  // head with the new event ahead of it, the same behind a late run across the wrap, and a new event
  // that splits the late run.
  wire [11:0] key_0 = ring.g_entry[0].data[31:20] - time_now;
  wire [11:0] key_5 = ring.g_entry[5 % N].data[31:20] - time_now;
  wire [11:0] key_6 = ring.g_entry[6 % N].data[31:20] - time_now;
  wire [11:0] key_7 = ring.g_entry[7 % N].data[31:20] - time_now;
  wire take_at_head = ring_take && insert && ring.taken == ring.head;

  wire head_taken_behind_new = take_at_head && ring.head[5 % N] && ring_level == 7'd3
                               && ring.late == {N{1'b0}} && key_5 == 12'd10 && key_6 == 12'd20
                               && key_7 == 12'd30 && insert_key == 12'd7;
  wire late_run_across_wrap = ring_take && insert && ring.head[N-2] && ring.late[N-2] && ring.late[N-1]
                              && ring.taken[0] && key_0 == 12'd6 && insert_key == 12'd4;
  wire run_split = ring.new_joins_run && time_step == 2'd2 && |(ring.valid & ~ring.late & ring.key_one)
                   && insert_key == 12'd0;

  reg head_taken_after = 1'b0;
  reg wrap_after = 1'b0;
  reg [11:0] event_deadline;

  always @(posedge clk) begin
    head_taken_after <= head_taken_behind_new;
    wrap_after <= late_run_across_wrap;
    event_deadline <= insert_event[31:20];
  end

  always @* begin
    if (rst_n) begin
      cover (head_taken_behind_new);
      cover (head_taken_after && ring.head[6 % N] && ring.g_entry[6 % N].data[31:20] == event_deadline);
      cover (late_run_across_wrap);
      cover (wrap_after && ring.head[N-1] && ring.valid[0] && ring.late[0]
             && ring.g_entry[1].data[31:20] == event_deadline);
      cover (run_split);
    end
  end

endmodule
