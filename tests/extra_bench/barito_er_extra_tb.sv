`timescale 1ns/1ps
module barito_er_extra_tb;

  // CLOCK

  real period_ns = 8.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // PORTS

  logic [3:0]  in_valid = 4'd0;
  logic [31:0] in_data [4];
  wire  [3:0]  in_ready;
  wire  [3:0]  link_valid;
  wire  [31:0] link_data [4];
  logic [3:0]  link_ready = 4'd0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  logic        time_sync = 1'b0;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire  [9:0]  scan_out;

  initial for (int port = 0; port < 4; port++) in_data[port] = 32'd0;

  barito_er dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_valid     (in_valid[0]),
    .in0_data      (in_data[0]),
    .in0_ready     (in_ready[0]),
    .in1_valid     (in_valid[1]),
    .in1_data      (in_data[1]),
    .in1_ready     (in_ready[1]),
    .in2_valid     (in_valid[2]),
    .in2_data      (in_data[2]),
    .in2_ready     (in_ready[2]),
    .in3_valid     (in_valid[3]),
    .in3_data      (in_data[3]),
    .in3_ready     (in_ready[3]),
    .link0_valid   (link_valid[0]),
    .link0_data    (link_data[0]),
    .link0_ready   (link_ready[0]),
    .link1_valid   (link_valid[1]),
    .link1_data    (link_data[1]),
    .link1_ready   (link_ready[1]),
    .link2_valid   (link_valid[2]),
    .link2_data    (link_data[2]),
    .link2_ready   (link_ready[2]),
    .link3_valid   (link_valid[3]),
    .link3_data    (link_data[3]),
    .link3_ready   (link_ready[3]),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .time_sync     (time_sync),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ADDRESS MAP

  localparam logic [15:0] PORT_ENABLE = 16'hC000;
  localparam logic [15:0] TIME_NOW    = 16'hC004;
  localparam logic [15:0] TIME_PRESET = 16'hC008;
  localparam logic [15:0] TIME_DIV    = 16'hC00C;
  localparam logic [15:0] BIST_CTRL   = 16'hC014;
  localparam logic [15:0] LINK_BASE   = 16'h8000;

  // CHECKS

  int  errors = 0;
  int  cycle = 0;
  int  watchdog_cycles = 60000;
  string case_name = "setup";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL in case %s at cycle %0d: %s", case_name, cycle, message);
    $error("%s", message);
  endtask

  // EVENTS

  // Each event gets an index whose label, class and spare bits make its link word unique
  // within a case.
  int event_deadline [4096];
  int event_count = 0;

  function automatic int new_event(input int deadline);
    event_deadline[event_count] = deadline & 12'hFFF;
    new_event = event_count;
    event_count++;
  endfunction

  function automatic int label_of(input int index);
    label_of = index % 16;
  endfunction

  function automatic logic [15:0] synapse_of(input int link, input int label);
    synapse_of = 16'(16'h1000 * (link + 1) + label * 16'h0101);
  endfunction

  function automatic logic [31:0] input_word(input int index);
    input_word = {12'(event_deadline[index]), 11'(label_of(index)), 2'((index / 64) % 4), 5'd0,
                  2'((index / 16) % 4)};
  endfunction

  function automatic logic [31:0] link_word(input int index, input int link);
    link_word = {12'(event_deadline[index]), synapse_of(link, label_of(index)), 2'((index / 64) % 4),
                 2'((index / 16) % 4)};
  endfunction

  // TIME AND QUEUE MODEL

  // The model holds the state of the current cycle and steps at the clock edge. The time base
  // follows the specification, and every link holds the same queue, since every event is sent to
  // all four links and their ready inputs move together.
  typedef struct {
    int  index;
    bit  late;
  } entry_t;

  bit     model_on = 1'b0;
  int     now = 0;
  bit     tick = 1'b0;
  int     count = 0;
  int     error = 0;
  int     divider = 0;
  int     preset = 0;
  entry_t queue [$];
  bit     held = 1'b0;
  int     held_index = 0;
  int     drops = 0;
  int     sent = 0;
  int     accepted = -1;
  int     pending_index [$];
  int     pending_cycle [$];

  // Situations that a case must provoke, recorded by the step that meets them.
  bit seen_skip [3];              // empty register, an on-time entry turns late and a later one is taken
  bit seen_none [3];              // empty register, every on-time entry turns late, nothing taken
  bit seen_take_zero_hold;        // empty register at a step of zero takes an entry of key 0
  bit seen_withdraw_key_one;      // held event of key 1 withdrawn at a step of two
  bit seen_hold_key_two;          // held event of key 2 kept at a step of two
  bit seen_entry_25;              // odd-deadline entry 25 at key 1 through a tick, entries ahead turn late
  int seen_turned_late;           // most on-time entries turning late at one edge

  function automatic int key_of(input int index, input int time_value);
    key_of = (event_deadline[index] - time_value) & 12'hFFF;
  endfunction

  function automatic int signed12(input int value);
    signed12 = (value & 12'h800) ? (value & 12'hFFF) - 4096 : value & 12'hFFF;
  endfunction

  task automatic clear_seen();
    for (int step = 0; step < 3; step++) begin
      seen_skip[step] = 1'b0;
      seen_none[step] = 1'b0;
    end
    seen_take_zero_hold = 1'b0;
    seen_withdraw_key_one = 1'b0;
    seen_hold_key_two = 1'b0;
    seen_entry_25 = 1'b0;
    seen_turned_late = 0;
  endtask

  task automatic model_step();
    int  now_next;
    int  step;
    bit  late_next [$];
    bit  take;
    int  taken;
    int  turned;
    bit  held_next;

    // Time base
    if (error > 0) now_next = (now + tick + 1) & 12'hFFF;
    else if (error < 0) now_next = now;
    else now_next = (now + tick) & 12'hFFF;
    step = (now_next - now) & 12'hFFF;

    // Lateness of every entry in the next cycle
    turned = 0;
    foreach (queue[i]) begin
      late_next.push_back(queue[i].late | (key_of(queue[i].index, now) < step));
      if (!queue[i].late && late_next[i]) turned++;
    end
    if (turned > seen_turned_late) seen_turned_late = turned;
    if (queue.size() > 25 && step == 1 && !queue[25].late && key_of(queue[25].index, now) == 1
        && event_deadline[queue[25].index] % 2 == 1 && late_next[24]) seen_entry_25 = 1'b1;

    // Link output register
    take = 1'b0;
    held_next = held;
    if (held) begin
      if (link_ready[0]) begin
        if (key_of(held_index, now) >= 2048) fail("model sent a late event");
        sent++;
        held_next = 1'b0;
      end else if (key_of(held_index, now) < step) begin
        if (step == 2 && key_of(held_index, now) == 1) seen_withdraw_key_one = 1'b1;
        drops++;
        held_next = 1'b0;
      end else if (step == 2 && key_of(held_index, now) == 2) begin
        seen_hold_key_two = 1'b1;
      end
    end else begin
      taken = -1;
      foreach (queue[i]) if (taken < 0 && !late_next[i]) taken = i;
      if (taken >= 0) begin
        for (int i = 0; i < taken; i++) if (!queue[i].late) seen_skip[step] = 1'b1;
        if (step == 0 && key_of(queue[taken].index, now) == 0) seen_take_zero_hold = 1'b1;
        take = 1'b1;
        held_next = 1'b1;
        held_index = queue[taken].index;
        queue.delete(taken);
        late_next.delete(taken);
      end else begin
        foreach (queue[i]) if (!queue[i].late) seen_none[step] = 1'b1;
      end
    end

    // Late head leaves when the register takes nothing
    if (!take && queue.size() > 0 && queue[0].late) begin
      drops++;
      queue.delete(0);
      late_next.delete(0);
    end

    // Insertion behind late entries and entries of equal or smaller key
    if (pending_cycle.size() > 0 && pending_cycle[0] == cycle) begin
      int index = pending_index.pop_front();
      int key = key_of(index, now);
      int place = 0;
      entry_t entry;
      void'(pending_cycle.pop_front());
      if (key >= 2048) begin
        drops++;
      end else begin
        while (place < queue.size() && (queue[place].late || key_of(queue[place].index, now) <= key)) place++;
        entry.index = index;
        entry.late = 1'b0;
        queue.insert(place, entry);
        late_next.insert(place, key < step);
      end
    end

    foreach (queue[i]) queue[i].late = late_next[i];
    held = held_next;

    // Accepted input events reach the queue's insert eight cycles later
    if (accepted >= 0) begin
      pending_index.push_back(accepted);
      pending_cycle.push_back(cycle + 8);
    end

    // Prescaler and correction
    if (time_sync) error = signed12(preset + tick - now_next);
    else if (error > 0) error = error - 1;
    else if (error < 0) error = error + tick;
    count = tick ? divider : count - 1;
    tick = (count == 0);
    now = now_next;
  endtask

  always @(posedge clk) begin
    if (model_on) model_step();
    cycle <= cycle + 1;
  end

  // INPUT DRIVER

  // Events wait in send_queue and go to input port 0 in order, one per cycle while the port is ready.
  int send_queue [$];

  always @(negedge clk) begin
    #0.1;
    accepted = -1;
    if (send_queue.size() > 0) begin
      in_valid[0] = 1'b1;
      in_data[0] = input_word(send_queue[0]);
      if (in_ready[0] === 1'b1) accepted = send_queue.pop_front();
    end else begin
      in_valid[0] = 1'b0;
      in_data[0] = 32'd0;
    end
  end

  // LINK CHECKER

  always @(negedge clk) begin
    #0.2;
    if (rst_n && cycle > 0) begin
      for (int link = 0; link < 4; link++) begin
        if (link_valid[link] !== (model_on && held)) begin
          fail($sformatf("link %0d valid is %b, expected %b", link, link_valid[link], model_on && held));
        end else if (link_valid[link] && link_data[link] !== link_word(held_index, link)) begin
          fail($sformatf("link %0d sends %h, expected %h", link, link_data[link], link_word(held_index, link)));
        end
        if (model_on && link_valid[link] === 1'b1 && link_ready[link]
            && ((link_data[link][31:20] - now) & 12'hFFF) >= 2048) begin
          fail($sformatf("link %0d transfers a late event, deadline %h at time %h", link, link_data[link][31:20], now));
        end
      end
    end
  end

  // WATCHDOG

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the case did not finish");
      $finish;
    end
  end

  // AHB-LITE MASTER

  // One transfer at a time. The address phase is held until it is taken, and the data phase ends
  // in the cycle in which hreadyout is high. The start pin can be raised in the first data-phase
  // cycle, and every input port can be required ready through the whole transfer.
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit refused, input logic [2:0] size = 3'b010,
                     input bit start_in_data = 1'b0, input bit ready_kept = 1'b0);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (hreadyout !== 1'b1) begin
      @(negedge clk);
    end
    if (ready_kept && in_ready !== 4'hF) fail("an input port lost its ready during the transfer");
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    if (start_in_data) begin
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
    end
    while (hreadyout !== 1'b1) begin
      if (ready_kept && in_ready !== 4'hF) fail("an input port lost its ready during the transfer");
      @(negedge clk);
    end
    if (ready_kept && in_ready !== 4'hF) fail("an input port lost its ready during the transfer");
    rdata = hrdata;
    refused = hresp;
    if (write && !refused && address == TIME_PRESET) preset = data & 12'hFFF;
    if (write && !refused && address == TIME_DIV) divider = data & 16'hFFFF;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit refused;
    ahb(1'b1, address, data, rdata, refused);
    if (refused) fail($sformatf("write of %h refused", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit refused;
    ahb(1'b0, address, 32'd0, rdata, refused);
    if (refused) fail($sformatf("read of %s refused", what));
    else if (rdata !== expected) fail($sformatf("%s reads %h, expected %h", what, rdata, expected));
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data, input string what,
                               input bit start_in_data = 1'b0);
    logic [31:0] rdata;
    bit refused;
    ahb(1'b1, address, data, rdata, refused, 3'b010, start_in_data);
    if (!refused) fail($sformatf("%s answered OKAY, expected ERROR", what));
  endtask

  // SEQUENCES

  task automatic cycles(input int number);
    repeat (number) @(negedge clk);
  endtask

  task automatic reset_fabric();
    @(negedge clk);
    rst_n = 1'b0;
    model_on = 1'b0;
    send_queue.delete();
    pending_index.delete();
    pending_cycle.delete();
    queue.delete();
    held = 1'b0;
    drops = 0;
    sent = 0;
    divider = 0;
    preset = 0;
    cycles(4);
    rst_n = 1'b1;
    while (hreadyout !== 1'b1) @(negedge clk);
  endtask

  // Routing entries 0 to 3 of port 0 send labels 0 to 15 to every link, and each link translates
  // label L to its own synapse address.
  task automatic load_tables();
    for (int word = 0; word < 4; word++) write_ok(16'(word * 4), 32'h0000FFFF);
    for (int link = 0; link < 4; link++) begin
      for (int word = 0; word < 8; word++) begin
        write_ok(16'(16'h4000 + 16'h1000 * link + 4 * word),
                 {synapse_of(link, 2 * word + 1), synapse_of(link, 2 * word)});
      end
    end
    write_ok(PORT_ENABLE, 32'h1);
  endtask

  // The model takes the wafer time from a read of TIME_NOW, which returns the time of the cycle in
  // which its data phase ends, with the prescaler and TIME_DIV at zero.
  task automatic start_model();
    logic [31:0] rdata;
    bit refused;
    ahb(1'b0, TIME_NOW, 32'd0, rdata, refused);
    now = rdata & 12'hFFF;
    tick = 1'b1;
    count = 0;
    error = 0;
    divider = 0;
    model_on = 1'b1;
  endtask

  task automatic check_time();
    logic [31:0] rdata;
    bit refused;
    ahb(1'b0, TIME_NOW, 32'd0, rdata, refused);
    if (rdata !== 32'(now)) fail($sformatf("TIME_NOW reads %h, the model has %h", rdata, now));
  endtask

  task automatic wait_time(input int value);
    while (now != (value & 12'hFFF)) @(negedge clk);
  endtask

  task automatic wait_settled(input int entries);
    while (send_queue.size() > 0 || pending_index.size() > 0 || !held || queue.size() != entries) @(negedge clk);
  endtask

  // Every link's counters against the model, read when no event is in flight. Reads clear them.
  task automatic check_counters();
    cycles(12);
    for (int link = 0; link < 4; link++) begin
      read_expect(16'(LINK_BASE + 16'h100 * link), 32'(drops), $sformatf("LATE_DROPS of link %0d", link));
      read_expect(16'(LINK_BASE + 16'h100 * link + 4), 32'(sent), $sformatf("SENT of link %0d", link));
    end
    drops = 0;
    sent = 0;
  endtask

  // A forward correction of size ticks from the cycle in which the wafer time is start. From the
  // next cycle on the time steps by two for size cycles.
  task automatic catch_up(input int start, input int size);
    write_ok(TIME_PRESET, 32'((start + size) & 12'hFFF));
    wait_time(start);
    time_sync = 1'b1;
    @(negedge clk);
    time_sync = 1'b0;
  endtask

  // The link holds a far event while the entries gather, then sends it in the cycle before the one
  // whose wafer time is target, so that the register is empty there and chooses among the entries.
  task automatic empty_at(input int target, input int step, input int offsets [4], input int number);
    link_ready = 4'h0;
    send_queue.push_back(new_event(now + 1500));
    for (int i = 0; i < number; i++) send_queue.push_back(new_event(target + offsets[i]));
    wait_settled(number);
    wait_time(target - step);
    link_ready = 4'hF;
    cycles(12);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    clear_seen();
  endtask

  task automatic end_case(input bit provoked, input string kills);
    if (!provoked) fail("the case did not reach its situation");
    $display("case %s: %s (kills %s)", case_name, errors == 0 ? "pass" : "FAIL", kills);
  endtask

  // CASES

  // Key 0 and key 1 at the head of the on-time entries when the empty register chooses at a step of
  // one (the wafer time has bit 6 low) and at a step of two (even time, so time + 1 is odd).
  task automatic case_take_keys();
    int target;

    begin_case("key_zero_skipped_step_one");
    target = now + 60;
    if (target & 12'h040) target = (target | 12'h03F) + 1;
    empty_at(target, 1, '{0, 1, 3, 0}, 3);
    end_case(seen_skip[1], "survivor 17, time_now[6] stuck at 1 in the key 0 compare");

    begin_case("empty_register_all_key_zero");
    target = now + 60;
    empty_at(target, 1, '{0, 0, 0, 0}, 2);
    end_case(seen_none[1], "take_step_one_as_zero, take_step_one_keeps_key_zero");

    begin_case("keys_zero_one_skipped_step_two");
    catch_up((now + 30) | 1, 80);
    target = now + 2 * 30;
    empty_at(target, 2, '{0, 1, 2, 4}, 4);
    end_case(seen_skip[2], "survivors 22 and 24 and the top's 27, key 1 at a step of two");
    while (error != 0) @(negedge clk);

    begin_case("empty_register_all_key_one_step_two");
    catch_up(now + 30, 80);
    target = now + 2 * 30;
    empty_at(target, 2, '{1, 1, 0, 0}, 2);
    end_case(seen_none[2], "take_step_two_as_one, take_step_two_keeps_key_one");
    while (error != 0) @(negedge clk);

    // A backward correction holds the time, so the register empties at steps of zero while every
    // on-time entry has key 0, and must take them.
    begin_case("empty_register_key_zero_step_zero");
    link_ready = 4'h0;
    target = now + 40;
    send_queue.push_back(new_event(now + 1500));
    send_queue.push_back(new_event(target + 1));
    send_queue.push_back(new_event(target + 1));
    wait_settled(2);
    write_ok(TIME_PRESET, 32'((target - 30) & 12'hFFF));
    wait_time(target);
    time_sync = 1'b1;
    @(negedge clk);
    time_sync = 1'b0;
    cycles(3);
    link_ready = 4'hF;
    cycles(40);
    end_case(seen_take_zero_hold, "take_step_zero_keeps_key_zero");

    begin_case("take_keys_counters");
    check_counters();
    check_time();
    end_case(1'b1, "the late drops and transfers of the cases above");
  endtask

  // A held event of key 1 at a step of two from a catch-up is withdrawn, and one of key 2 is kept.
  task automatic case_held();
    int target;

    begin_case("held_key_one_step_two");
    link_ready = 4'h0;
    catch_up(now + 30, 80);
    target = now + 2 * 25;
    send_queue.push_back(new_event(target + 1));
    wait_settled(0);
    wait_time(target);
    @(negedge clk);
    link_ready = 4'hF;
    cycles(10);
    end_case(seen_withdraw_key_one, "output_key_one_wrong_time, output_late_no_key_one, output_time_plus_two");
    while (error != 0) @(negedge clk);

    begin_case("held_key_two_step_two");
    link_ready = 4'h0;
    catch_up(now + 30, 80);
    target = now + 2 * 25;
    send_queue.push_back(new_event(target + 2));
    wait_settled(0);
    wait_time(target);
    @(negedge clk);
    link_ready = 4'hF;
    cycles(10);
    end_case(seen_hold_key_two, "output_time_plus_two");
    while (error != 0) @(negedge clk);

    begin_case("held_counters");
    check_counters();
    check_time();
    end_case(1'b1, "the withdrawal count of the cases above");
  endtask

  // A full queue of one deadline turns late at one edge while the register is empty, at a step of one
  // with the deadline (and so the wafer time) on a bit pattern and its complement, and at a step of
  // two with the deadline one ahead on a pattern and its complement. An entry whose compare misses its
  // key, or finds it one tick late, is taken by the register and sent late.
  task automatic deep(input int deadline, input int step);
    int distance = (deadline - now) & 12'hFFF;
    int target = deadline - step + 1;
    link_ready = 4'h0;
    if (distance > 400) begin
      catch_up(now + 4, (distance - 200) / 2);
      while (error != 0) @(negedge clk);
    end
    wait_time(deadline - 90);
    send_queue.push_back(new_event(now + 1500));
    for (int i = 0; i < 43; i++) send_queue.push_back(new_event(deadline));
    wait_settled(43);
    if (step == 2) catch_up(target - 21, 30);
    wait_time(target - step);
    link_ready = 4'hF;
    cycles(50);
  endtask

  task automatic case_deep();
    begin_case("full_queue_key_zero_555");
    deep(12'h555, 1);
    end_case(seen_turned_late == 43 && seen_none[1], "any entry's key 0 compare, bits at 1");
    begin_case("full_queue_key_one_6B4");
    deep(12'h6B4, 2);
    end_case(seen_turned_late == 43 && seen_none[2], "survivors 22 and 24 and any entry's key 1 compare, bits of 6B4");
    begin_case("full_queue_key_one_94B");
    deep(12'h94B, 2);
    end_case(seen_turned_late == 43 && seen_none[2], "the top's 27 and any entry's key 1 compare, bits of 94B");
    begin_case("full_queue_key_zero_AAA");
    deep(12'hAAA, 1);
    end_case(seen_turned_late == 43 && seen_none[1], "survivors 17 and 19 and any entry's key 0 compare, bits at 0");
    begin_case("deep_counters");
    check_counters();
    end_case(1'b1, "the late drops of the full queues");
  endtask

  // With one tick every eight cycles, 25 entries ahead turn late at the tick that brings an odd
  // deadline in entry 25 to key 0. That entry is still on time until the next tick and must be sent.
  task automatic case_entry_25();
    int target;

    begin_case("entry_25_odd_deadline");
    write_ok(TIME_DIV, 32'd7);
    link_ready = 4'h0;
    target = (now + 12) | 1;
    send_queue.push_back(new_event(now + 1000));
    for (int i = 0; i < 25; i++) send_queue.push_back(new_event(target - 1));
    send_queue.push_back(new_event(target));
    for (int i = 0; i < 3; i++) send_queue.push_back(new_event(target + 4));
    wait_settled(29);
    while (!(now == target - 1 && tick)) @(negedge clk);
    @(negedge clk);
    link_ready = 4'hF;
    cycles(60);
    end_case(seen_entry_25, "release 1.2's survivor, g_compare[25].deadline[0] inverted in the lateness compare");
    begin_case("entry_25_counters");
    check_counters();
    check_time();
    end_case(1'b1, "the late drops of the case above");
  endtask

  // Table writes refused in the drain phase of a BIST run must leave the tables as they were when a
  // reset ends the run, and a table access whose first data-phase cycle meets bist_start is refused.
  task automatic case_bist_refusal();
    begin_case("bist_refusal");
    write_ok(16'h0FC0, 32'h00001234);
    write_ok(16'h07C4, 32'h00005A5A);
    write_ok(16'h67E0, 32'hCAFEF00D);
    read_expect(16'h0FC0, 32'h00001234, "routing entry 0x1F0 of port 1");
    read_expect(16'h07C4, 32'h00005A5A, "routing entry 0x1F1 of port 0");
    read_expect(16'h67E0, 32'hCAFEF00D, "translation word 0x1F8 of link 2");
    write_refused(16'h07C4, 32'h0000BEEF, "routing write meeting bist_start", 1'b1);
    write_refused(16'h67E0, 32'h12345678, "translation write in the BIST drain");
    write_refused(16'h0FC0, 32'h0000BEEF, "routing write in the BIST drain");
    cycles(20);
    reset_fabric();
    read_expect(16'h0FC0, 32'h00001234, "routing entry 0x1F0 of port 1 after the reset");
    read_expect(16'h07C4, 32'h00005A5A, "routing entry 0x1F1 of port 0 after the reset");
    read_expect(16'h67E0, 32'hCAFEF00D, "translation word 0x1F8 of link 2 after the reset");
    end_case(1'b1, "route_access_not_refused, cfg_access_not_refused, refusal_without_start_pin");
  endtask

  // Port enables against bist_start, BIST_CTRL writes of 0 and 1, and TIME_DIV read back whole.
  task automatic case_registers();
    logic [31:0] rdata;
    bit refused;

    begin_case("control_write_zero_keeps_enables");
    write_ok(PORT_ENABLE, 32'hF);
    cycles(2);
    if (in_ready !== 4'hF) fail("input ports not ready after PORT_ENABLE");
    ahb(1'b1, BIST_CTRL, 32'h0, rdata, refused, 3'b010, 1'b0, 1'b1);
    cycles(3);
    if (in_ready !== 4'hF) fail("a BIST_CTRL write of 0 cleared the ready of an input port");
    read_expect(PORT_ENABLE, 32'hF, "PORT_ENABLE after a BIST_CTRL write of 0");
    end_case(1'b1, "enable_lost_at_control_zero");

    begin_case("start_pin_clears_enables");
    @(negedge clk);
    if (in_ready !== 4'hF) fail("input ports not ready before bist_start");
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    if (in_ready !== 4'h0) fail($sformatf("input ready %b in the cycle after bist_start", in_ready));
    reset_fabric();
    end_case(1'b1, "enable_cleared_without_start_pin");

    begin_case("control_write_one_clears_enables");
    write_ok(PORT_ENABLE, 32'hF);
    cycles(2);
    ahb(1'b1, BIST_CTRL, 32'h1, rdata, refused);
    if (in_ready !== 4'h0) fail($sformatf("input ready %b in the cycle in which the BIST_CTRL write ends", in_ready));
    @(negedge clk);
    if (in_ready !== 4'h0) fail($sformatf("input ready %b in the cycle after the BIST_CTRL write", in_ready));
    reset_fabric();
    end_case(1'b1, "enable_kept_through_control");

    begin_case("time_div_read_back");
    write_ok(TIME_DIV, 32'h1234);
    read_expect(TIME_DIV, 32'h1234, "TIME_DIV");
    write_ok(TIME_PRESET, 32'h0ABC);
    read_expect(TIME_PRESET, 32'h0ABC, "TIME_PRESET");
    end_case(1'b1, "read_divider_low_byte");
  endtask

  // MAIN

  initial begin
    string selected;

    if (!$value$plusargs("case=%s", selected)) selected = "take_keys";
    reset_fabric();
    if (hresp !== 1'b1 || link_valid !== 4'h0 || in_ready !== 4'h0) fail("outputs after reset");
    case (selected)
      "take_keys": begin
        load_tables();
        start_model();
        case_take_keys();
      end
      "held": begin
        load_tables();
        start_model();
        case_held();
      end
      "deep": begin
        load_tables();
        start_model();
        case_deep();
      end
      "entry_25": begin
        load_tables();
        start_model();
        case_entry_25();
      end
      "bist_refusal": case_bist_refusal();
      "registers": case_registers();
      default: fail({"no case ", selected});
    endcase
    cycles(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
