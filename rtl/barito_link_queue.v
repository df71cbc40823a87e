// Deadline-sorted event queue in flip-flops with one insertion and one removal per cycle.
module barito_link_queue #(
  parameter QUEUE_DEPTH = 56
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input  [11:0] time_now,
  input  [1:0]  time_step,         // time_next - time_now, 0 to 2
  input         insert_valid,
  input         insert_late,
  input  [31:0] insert_event,      // link format
  input         output_empty,
  output        head_take,
  output [31:0] head_event,
  output        head_late_next,
  output        head_dropped,
  output        insert_dropped,
  output [6:0]  level
);

  localparam N = QUEUE_DEPTH;

  reg  [N-1:0]    valid;
  reg  [N-1:0]    late;
  wire [32*N-1:0] entry_data;
  wire [N-1:0]    late_update;
  wire [N-1:0]    before_new;

  // TIME STEP

  // An on-time entry turns late in the next cycle exactly when its key is below the step, which is at
  // most two. Keys 0 and 1 are tested against the registered time, so the late step enters last.
  wire step_one = |time_step;
  wire step_two = time_step[1];
  wire [11:0] time_plus_one = time_now + 12'd1;
  wire [N-1:0] key_zero;
  wire [N-1:0] key_one;

  // COMPARE

  wire [11:0] insert_deadline = insert_event[31:20];
  wire insert_key_zero = insert_deadline == time_now;
  wire insert_key_one = insert_deadline == time_plus_one;
  wire insert_late_next = (insert_key_zero & step_one) | (insert_key_one & step_two);

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : g_compare
      wire [11:0] deadline = entry_data[32*i+20 +: 12];
      wire [11:0] new_after = insert_deadline - deadline;

      assign key_zero[i] = deadline == time_now;
      assign key_one[i] = deadline == time_plus_one;
      assign late_update[i] = late[i] | (key_zero[i] & step_one) | (key_one[i] & step_two);

      // Late entries and on-time entries whose key is at most the new key stay ahead of it.
      assign before_new[i] = valid[i] & (late[i] | ~new_after[11]);
    end
  endgenerate

  // REMOVAL

  // Late entries always form the head of the queue. The link register takes the first entry that is
  // still on time in the next cycle, when it is sent, so an entry that expires at this edge never
  // takes the link's slot and leaves later as a late head.
  wire [N-1:0] late_entries = valid & late;
  wire [N-1:0] late_soon = valid & late_update;
  wire [N-1:0] on_time_next = valid & ~late_update;
  wire [N-1:0] first_on_time = on_time_next & {late_soon[N-2:0], 1'b1};

  // The reductions are made for each step from registers, and the step only picks one of them.
  wire [N-1:0] on_time = valid & ~late;
  wire on_time_step_zero = |on_time;
  wire on_time_step_one = |(on_time & ~key_zero);
  wire on_time_step_two = |(on_time & ~key_zero & ~key_one);
  wire any_on_time_next = step_two ? on_time_step_two : (step_one ? on_time_step_one : on_time_step_zero);
  wire take = output_empty & any_on_time_next;
  wire drop_head = ~take & late_entries[0];
  wire [N-1:0] from_removal = take ? ~late_soon : {N{drop_head}};

  // INSERT POSITION

  // before_slot is the compare vector of the queue after the removal, a thermometer code of the new slot.
  wire insert = insert_valid & ~insert_late;
  wire [N-1:0] before_new_behind = {1'b0, before_new[N-1:1]};
  wire [N-1:0] before_slot = (from_removal & before_new_behind) | (~from_removal & before_new);
  wire [N-1:0] before_slot_ahead = {before_slot[N-2:0], 1'b1};
  wire [N-1:0] from_removal_ahead = {from_removal[N-2:0], 1'b0};

  // ENTRY SELECTS

  wire [N-1:0] take_new = {N{insert}} & ~before_slot & before_slot_ahead;
  wire [N-1:0] take_ahead = {N{insert}} & ~before_slot_ahead & ~from_removal_ahead;
  wire [N-1:0] take_behind = ({N{~insert}} | before_slot) & from_removal;
  wire [N-1:0] keep = ~(take_new | take_ahead | take_behind);

  wire [N-1:0] valid_ahead = {valid[N-2:0], 1'b0};
  wire [N-1:0] valid_behind = {1'b0, valid[N-1:1]};
  wire [N-1:0] late_ahead = {late_update[N-2:0], 1'b0};
  wire [N-1:0] late_behind = {1'b0, late_update[N-1:1]};

  wire [N-1:0] load = take_new | (take_ahead & valid_ahead) | (take_behind & valid_behind);
  wire [N-1:0] valid_next = load | (keep & valid);
  wire [N-1:0] late_next = (take_new & {N{insert_late_next}})
                         | (take_ahead & late_ahead)
                         | (take_behind & late_behind)
                         | (keep & late_update);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {N{1'b0}};
      late <= {N{1'b0}};
    end else begin
      valid <= valid_next;
      late <= late_next;
    end
  end

  // ENTRY DATA

  wire [32*N-1:0] data_ahead = {entry_data[32*N-33:0], 32'd0};
  wire [32*N-1:0] data_behind = {32'd0, entry_data[32*N-1:32]};

  generate
    for (i = 0; i < N; i = i + 1) begin : g_entry
      wire [31:0] next_data = ({32{take_new[i]}} & insert_event)
                            | ({32{take_ahead[i]}} & data_ahead[32*i +: 32])
                            | ({32{take_behind[i]}} & data_behind[32*i +: 32]);
      wire entry_clk;
      reg [31:0] data;

      barito_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= 32'd0;
        end else begin
          data <= next_data;
        end
      end

      assign entry_data[32*i +: 32] = data;
    end
  endgenerate

  // LEVEL

  // Both neighbours of the level come from the register, so the late removal only selects.
  reg  [6:0] level_q;
  wire       removal = take | drop_head;
  wire [6:0] level_up = level_q + 7'd1;
  wire [6:0] level_down = level_q - 7'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 7'd0;
    end else if (insert & ~removal) begin
      level_q <= level_up;
    end else if (removal & ~insert) begin
      level_q <= level_down;
    end
  end

  // HEAD

  reg [31:0] head_word;
  integer index;

  always @* begin
    head_word = 32'd0;
    for (index = 0; index < N; index = index + 1) begin
      head_word = head_word | (entry_data[32*index +: 32] & {32{first_on_time[index]}});
    end
  end

  assign head_take = take;
  assign head_event = head_word;
  assign head_late_next = |(first_on_time & late_update);
  assign head_dropped = drop_head;
  assign insert_dropped = insert_valid & insert_late;
  assign level = level_q;

endmodule
