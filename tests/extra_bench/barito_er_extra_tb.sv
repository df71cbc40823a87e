`timescale 1ns/1ps

module barito_er_extra_tb;
  import barito_model::*;

  // CLOCK AND CYCLE COUNT

  real    period_ns = 8.0;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;                // index of the cycle that ends at the next rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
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

  logic [3:0]  in_valid = 4'h0;
  logic [31:0] in_data [4] = '{default: 32'd0};
  wire  [3:0]  in_ready;
  wire  [3:0]  link_valid;
  wire  [31:0] link_data [4];
  logic [3:0]  link_ready = 4'hF;
  wire  [9:0]  scan_out;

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

  // CHECKS

  int     errors = 0;
  string  case_name = "setup";
  longint watchdog_limit = 50000;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL in case %s at cycle %0d: %s", case_name, cycle, message);
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail("watchdog: the case did not finish");
      $finish;
    end
  end

  // WAFER TIME

  // The reference model's time base steps at every edge with the time_sync level and TIME_PRESET
  // of the cycle that ends there, so it holds the time of the current cycle.
  time_base    wafer_time = new();
  logic [11:0] preset_written = 12'd0;
  bit          time_followed = 1'b0;

  // LINK MONITOR

  // Every word that a link shows must stand for an accepted event that is on time in that cycle, in
  // the queue order of the reference model's scoreboard, and it must stay put until it is sent or
  // withdrawn as late (Barito-ER interface, section Link ports).
  tables       shadow = new();
  link_board   boards [4];
  bit          held [4];
  bit          after_transfer [4];
  logic [31:0] held_word [4];
  longint      port_sequence [4];
  longint      accept_cycle [4];        // last input transfer of each port
  longint      send_cycle [4];          // last link transfer

  initial begin
    foreach (boards[link]) boards[link] = new(link);
  end

  task automatic clear_links();
    foreach (boards[link]) begin
      boards[link].clear();
      held[link] = 1'b0;
      after_transfer[link] = 1'b0;
      send_cycle[link] = -1;
    end
    foreach (port_sequence[port]) begin
      port_sequence[port] = 0;
      accept_cycle[port] = -1;
    end
  endtask

  task automatic accept_event(input int port, input logic [31:0] data);
    logic [3:0]  mask;
    logic [15:0] synapse;

    if (!shadow.route(port, label_of(data), mask)) begin
      fail($sformatf("port %0d took label %0d, which has no known route", port, label_of(data)));
      return;
    end
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        if (!shadow.translate(link, label_of(data), synapse))
          fail($sformatf("link %0d has no known synapse for label %0d", link, label_of(data)));
        boards[link].add(link_word(data, synapse), port, port_sequence[port], cycle);
      end
    end
    port_sequence[port]++;
    accept_cycle[port] = cycle;
  endtask

  task automatic watch_link(input int link);
    bit          valid = link_valid[link];
    bit          transfer = link_valid[link] & link_ready[link];
    logic [31:0] data = link_data[link];
    int          index;
    string       problem;

    if ($isunknown(valid)) begin
      fail($sformatf("link%0d_valid is unknown", link));
      return;
    end

    // Held or withdrawn
    if (held[link]) begin
      index = boards[link].find_shown();
      if (valid && data !== held_word[link]) begin
        fail($sformatf("link%0d changed from %08h to %08h while valid", link, held_word[link], data));
      end else if (!valid && index >= 0) begin
        if (!boards[link].pending[index].late)
          fail($sformatf("link%0d withdrew %08h while it was on time", link, data));
        boards[link].withdrawn++;
        boards[link].remove(index);
      end

    // Newly shown
    end else if (valid) begin
      if (after_transfer[link]) fail($sformatf("link%0d valid in the cycle after a transfer", link));
      index = boards[link].match(data);
      if (index == -2) begin
        fail($sformatf("link%0d shows %08h, which no accepted event explains", link, data));
      end else if (index == -1) begin
        fail($sformatf("link%0d shows %08h after it went late", link, data));
      end else begin
        problem = boards[link].order_error(index, wafer_time.now);
        if (problem != "") fail($sformatf("link%0d order: %s", link, problem));
        boards[link].show(index);
      end
    end

    // Sent
    if (valid) begin
      index = boards[link].find_shown();
      if (index >= 0 && boards[link].pending[index].late)
        fail($sformatf("link%0d valid with %08h in a cycle in which it is late", link, data));
      if (index >= 0 && transfer) begin
        boards[link].sent++;
        boards[link].remove(index);
        send_cycle[link] = cycle;
      end
    end

    held[link] = valid && !transfer;
    held_word[link] = data;
    after_transfer[link] = transfer;
  endtask

  // Every event that has not gone late must have been sent by now.
  task automatic expect_links_done(input string when);
    foreach (boards[link]) begin
      foreach (boards[link].pending[index]) begin
        if (!boards[link].pending[index].late)
          fail($sformatf("link%0d never sent %08h %s", link, boards[link].pending[index].word, when));
      end
    end
  endtask

  // BENCH CYCLE

  // Outputs are sampled before the edge. The time model steps last, so that it holds the time of the
  // cycle that is judged.
  always @(posedge clk) begin
    if (rst_n && time_followed) begin
      foreach (boards[link]) void'(boards[link].age(wafer_time.now, cycle));
      for (int link = 0; link < 4; link++) watch_link(link);
      for (int port = 0; port < 4; port++) begin
        if (in_valid[port] && in_ready[port]) accept_event(port, in_data[port]);
      end
    end else if (rst_n && (link_valid !== 4'h0 || (in_valid & in_ready) !== 4'h0)) begin
      fail("event traffic while the bench does not follow the wafer time");
    end
    if (time_followed) wafer_time.step(time_sync, preset_written);
  end

  // AHB-LITE MASTER

  // One transfer at a time, driven and sampled at the falling edge, with ahb_hready taken from the
  // slave. Every access must end within 16 cycles of its address phase (Barito-ER interface,
  // section AHB-Lite slave).
  longint address_cycle;
  longint end_cycle;
  event   address_taken;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit refused);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    while (hreadyout !== 1'b1) @(negedge clk);
    address_cycle = cycle;
    -> address_taken;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      if (cycle - address_cycle > AHB_MAX_CYCLES) begin
        fail($sformatf("transfer at %h still waits %0d cycles after its address phase", address, AHB_MAX_CYCLES));
        break;
      end
      @(negedge clk);
    end
    end_cycle = cycle;
    rdata = hrdata;
    refused = hresp;
    if (write && !refused && address == top_reg_address(TOP_TIME_PRESET)) preset_written = data[11:0];
    if (write && !refused) shadow.write(address, 3'b010, data);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b1, address, data, rdata, refused);
    if (refused) fail($sformatf("write of %s answered ERROR", what));
  endtask

  // Only the bits that the register defines are compared.
  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, address, 32'd0, rdata, refused);
    if (refused) fail($sformatf("read of %s answered ERROR", what));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, rdata & mask, expected & mask));
  endtask

  // SEQUENCES

  task automatic cycles(input int number);
    repeat (number) @(negedge clk);
  endtask

  // After the release the slave ends an ERROR response in the second cycle, and then an idle bus
  // gets OKAY (Barito-ER interface, section AHB-Lite slave). Ports are disabled, links idle and
  // bist_done low after a reset (Barito-ER specification, section Reset).
  task automatic reset_fabric();
    @(negedge clk);
    rst_n = 1'b0;
    time_followed = 1'b0;
    preset_written = 12'd0;
    in_valid = 4'h0;
    clear_links();
    cycles(4);
    rst_n = 1'b1;
    while (hreadyout !== 1'b1) @(negedge clk);
    if (hresp !== 1'b1) fail("no ERROR cycle after the reset release");
    @(negedge clk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave not idle after the reset release");
    if (in_ready !== 4'h0 || link_valid !== 4'h0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("ports not idle after the reset release");
  endtask

  // The model starts from a read of TIME_NOW, with TIME_DIV at zero and no correction running.
  task automatic follow_time();
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, top_reg_address(TOP_TIME_NOW), 32'd0, rdata, refused);
    if (refused) fail("read of TIME_NOW answered ERROR");
    wafer_time.clear();
    wafer_time.now = rdata[11:0];
    wafer_time.wafer = rdata[11:0];
    time_followed = 1'b1;
  endtask

  task automatic check_time(input string when);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, top_reg_address(TOP_TIME_NOW), 32'd0, rdata, refused);
    if (rdata[11:0] !== wafer_time.now)
      fail($sformatf("TIME_NOW %h %s, the model has %h", rdata[11:0], when, wafer_time.now));
    transfer(1'b0, top_reg_address(TOP_TIME_ERROR), 32'd0, rdata, refused);
    if (signed_12(rdata[11:0]) != wafer_time.error)
      fail($sformatf("TIME_ERROR %0d %s, the model has %0d", signed_12(rdata[11:0]), when, wafer_time.error));
  endtask

  // EVENTS

  // The label's routing entry names the links of the mask, and each of those links translates the
  // label to the synapse address given. The other half of the translation word gets its complement.
  task automatic route_label(input int port, input logic [10:0] label, input logic [3:0] mask,
                             input logic [15:0] synapse);
    logic [15:0] entry = 16'(mask) << (4 * label[1:0]);
    logic [31:0] pair = label[0] ? {synapse, ~synapse} : {~synapse, synapse};

    write_word(routing_address(port, int'(label[10:2])), {16'd0, entry}, "routing entry");
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) write_word(synapse_address(link, int'(label) & ~1), pair, "translation word");
    end
  endtask

  // Back to back, each held until the port takes it.
  task automatic send_events(input int port, input logic [31:0] words [$]);
    foreach (words[index]) begin
      @(negedge clk);
      in_valid[port] = 1'b1;
      in_data[port] = words[index];
      while (in_ready[port] !== 1'b1) @(negedge clk);
    end
    @(negedge clk);
    in_valid[port] = 1'b0;
  endtask

  task automatic expect_link_counts(input int link, input int sent, input int late, input string when);
    expect_word(link_reg_address(link, LINK_SENT), 32'(sent), 32'hFFFF_FFFF, {"SENT ", when});
    expect_word(link_reg_address(link, LINK_LATE_DROPS), 32'(late), 32'hFFFF_FFFF, {"LATE_DROPS ", when});
    expect_word(link_reg_address(link, LINK_QUEUE_LEVEL), 32'd0, 32'hFFFF_FFFF, {"QUEUE_LEVEL ", when});
  endtask

  // CASE PRESET_KEPT

  // TIME_PRESET is a read-write register holding the wafer time at the next time_sync (Barito-ER
  // interface, section Address map), so writes to the other top registers leave it as written.
  // "When time_sync is high in cycle t, the fabric takes TIME_PRESET as the wafer time of cycle t"
  // (Barito-ER specification, section Wafer time base), and TIME_NOW and TIME_ERROR read the value
  // of the cycle in which the data phase ends.
  task automatic case_preset_kept();
    logic [11:0] preset = 12'h5A3;
    logic [11:0] target;

    write_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, "TIME_PRESET");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after its write");

    write_word(top_reg_address(TOP_PORT_ENABLE), 32'd0, "PORT_ENABLE");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a PORT_ENABLE write");

    write_word(top_reg_address(TOP_TIME_DIV), 32'h0000_0003, "TIME_DIV");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a TIME_DIV write");
    expect_word(top_reg_address(TOP_TIME_DIV), 32'h0000_0003, 32'hFFFF, "TIME_DIV after its write");

    write_word(top_reg_address(TOP_BIST_CTRL), 32'd0, "BIST_CTRL with bit 0 clear");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a BIST_CTRL write");

    for (int port = 0; port < 4; port++) begin
      write_word(top_reg_address(TOP_UNROUTED + 4 * port), 32'(12'h0F0 + port), $sformatf("UNROUTED[%0d]", port));
      expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF,
                  $sformatf("TIME_PRESET after an UNROUTED[%0d] write", port));
    end
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd0, 32'h0FFF_0007, "BIST_STATUS after a BIST_CTRL write of 0");

    // Back to one tick a cycle. A new TIME_DIV takes effect after the next tick.
    write_word(top_reg_address(TOP_TIME_DIV), 32'd0, "TIME_DIV");
    cycles(8);

    // Correction of 40 ticks
    // An UNROUTED write lies between the preset and time_sync. Its data is ignored (Barito-ER
    // interface, section Counters), so zero serves.
    follow_time();
    target = wafer_time.now + 12'd40 + 12'd30;
    write_word(top_reg_address(TOP_TIME_PRESET), {20'd0, target}, "TIME_PRESET");
    write_word(top_reg_address(TOP_UNROUTED), 32'd0, "UNROUTED[0]");
    while (wafer_time.now != target - 12'd40) @(negedge clk);
    time_sync = 1'b1;
    @(negedge clk);
    time_sync = 1'b0;
    check_time("while the correction runs");
    cycles(40);
    check_time("after the correction");
    if (wafer_time.error != 0) fail("the correction did not end within 40 cycles");
  endtask

  // CASE BIST_DRAIN

  // A run waits until the fabric is empty and "no table access in progress", and "the condition
  // must hold for eight consecutive cycles" (Barito-ER specification, section BIST). bist_start
  // refuses only a table access "whose first data-phase cycle it meets" (same, section AHB-Lite
  // slave), so a translation read that it meets later is served, and it is in progress at least up
  // to the last wait state of its data phase and at most up to the cycle in which that ends. The
  // run then ends as one requested in that cycle on an empty fabric would.
  localparam int RUN_CYCLES = 10259;          // end of the BIST_CTRL write to bist_done, as run bist counts it
  localparam int RUN_LIMIT = 20000;

  task automatic wait_done(input longint request, output longint done);
    while (bist_done !== 1'b1 && cycle < request + RUN_LIMIT) @(negedge clk);
    done = bist_done === 1'b1 ? cycle : -1;
    if (done < 0) fail("no bist_done within 20,000 cycles of the request");
    if (bist_fail !== 1'b0) fail("bist_fail after a clean run");
    shadow.set_zero();
  endtask

  task automatic pulse_bist_start(output longint request);
    @(negedge clk);
    bist_start = 1'b1;
    request = cycle;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic bist_after_read(input int delay, input longint run);
    logic [15:0] address = synapse_address(1, 2 * 'h1A6);
    logic [31:0] word = 32'h6C39_93C6;
    logic [31:0] rdata;
    bit          refused;
    longint      request;
    longint      done;
    longint      earliest;
    longint      latest;

    reset_fabric();
    write_word(address, word, "translation word");
    fork
      transfer(1'b0, address, 32'd0, rdata, refused);
      begin
        @(address_taken);
        repeat (delay - 1) @(negedge clk);
        pulse_bist_start(request);
      end
    join
    if (refused) fail($sformatf("translation read answered ERROR with bist_start %0d cycles after it", delay));
    else if (rdata !== word) fail($sformatf("translation read returns %h, expected %h", rdata, word));

    wait_done(request, done);
    earliest = (end_cycle - 1 > request ? end_cycle - 1 : request) + run;
    latest = (end_cycle > request ? end_cycle : request) + run;
    if (done < earliest || done > latest)
      fail($sformatf("bist_done at cycle %0d, expected %0d to %0d (read from %0d to %0d, bist_start at %0d)",
                     done, earliest, latest, address_cycle, end_cycle, request));
  endtask

  task automatic case_bist_drain();
    logic [31:0] rdata;
    bit          refused;
    longint      request;
    longint      done;
    longint      run;

    transfer(1'b1, top_reg_address(TOP_BIST_CTRL), 32'd1, rdata, refused);
    wait_done(end_cycle, done);
    if (done - end_cycle != RUN_CYCLES)
      fail($sformatf("a run from BIST_CTRL takes %0d cycles, expected %0d", done - end_cycle, RUN_CYCLES));

    // Reference run from bist_start
    reset_fabric();
    pulse_bist_start(request);
    wait_done(request, done);
    run = done - request;

    bist_after_read(2, run);
    bist_after_read(3, run);
  endtask

  // CASE READ_DATA

  // The slave is AHB-Lite (Barito-ER interface, section AHB-Lite slave), so ahb_hrdata is defined
  // in the last cycle of a read data phase and nowhere else, and only there is it checked. Each
  // read follows a transfer of another kind, with the values that the address map gives.
  task automatic case_read_data();
    logic [15:0] route = routing_address(2, 'h0B7);
    logic [15:0] synapse = synapse_address(3, 2 * 'h0C5);

    write_word(route, 32'h0000_C3A5, "routing entry");
    write_word(synapse, 32'hF00D_5EED, "translation word");
    write_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC, "TIME_PRESET");

    expect_word(synapse, 32'hF00D_5EED, 32'hFFFF_FFFF, "translation word");
    expect_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC, 32'h0FFF, "TIME_PRESET after a translation read");
    expect_word(route, 32'h0000_C3A5, 32'hFFFF_FFFF, "routing entry after a top read");
    expect_word(synapse, 32'hF00D_5EED, 32'hFFFF_FFFF, "translation word after a routing read");
    write_word(link_reg_address(3, LINK_SENT), 32'hFFFF_FFFF, "SENT of link 3");
    expect_word(route, 32'h0000_C3A5, 32'hFFFF_FFFF, "routing entry after a link register write");
    write_word(link_reg_address(0, LINK_LATE_DROPS), 32'd0, "LATE_DROPS of link 0");
    expect_word(top_reg_address(TOP_BIST_CTRL), 32'd0, 32'hFFFF_FFFF, "BIST_CTRL after a link register write");
    expect_word(link_reg_address(3, LINK_QUEUE_LEVEL), 32'd0, 32'hFFFF_FFFF, "QUEUE_LEVEL of link 3");
    write_word(synapse, 32'h1234_8765, "translation word");
    expect_word(link_reg_address(3, LINK_SENT), 32'd0, 32'hFFFF_FFFF, "SENT of link 3 after a table write");
    expect_word(synapse, 32'h1234_8765, 32'hFFFF_FFFF, "translation word after a link register read");
  endtask

  // CASE LATE_RUN

  // The link output register loads the earliest entry that is still on time in the next cycle,
  // whatever late entries lie ahead of it, and an on-time entry turns late in the next cycle when its
  // key is below the step (Barito-ER specification, sections Link partition and Events and lateness).
  // Link 3 holds one event with link3_ready low while a run of events with one deadline and a later
  // event queue behind it. link3_ready then rises a few cycles before or after the run turns late, so
  // that the output register takes the later event from behind late runs of several lengths. The
  // scoreboard judges every word, and the counters must agree with it.
  localparam logic [10:0] RUN_LABEL = 11'h2A5;

  task automatic late_run(input int expiring, input int offset);
    logic [11:0] deadline = wafer_time.now + 12'd60;
    logic [31:0] words [$];
    int          expected = boards[3].expected;
    int          sent = boards[3].sent;
    string       when = $sformatf("after %0d events late at once, link3_ready high from their deadline %s %0d",
                                      expiring, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);

    link_ready[3] = 1'b0;
    words.push_back(make_event(deadline + 12'd900, RUN_LABEL, 2'd0, 2'd0));
    for (int index = 0; index < expiring; index++)
      words.push_back(make_event(deadline, RUN_LABEL, 2'(index / 4), 2'(index)));
    words.push_back(make_event(deadline + 12'd16, RUN_LABEL, 2'd3, 2'd3));
    send_events(0, words);

    while (wafer_time.now != deadline + 12'(offset)) @(negedge clk);
    link_ready[3] = 1'b1;
    cycles(40);
    expect_links_done(when);
    expected = boards[3].expected - expected;
    sent = boards[3].sent - sent;
    expect_link_counts(3, sent, expected - sent, when);
  endtask

  // The synapse address is all ones, so that every bit below the deadline that the head mux loses
  // shows in the sent word.
  task automatic case_late_run();
    route_label(0, RUN_LABEL, 4'b1000, 16'hFFFF);
    write_word(top_reg_address(TOP_PORT_ENABLE), 32'h1, "PORT_ENABLE");
    follow_time();
    for (int expiring = 7; expiring <= 8; expiring++) begin
      for (int offset = -3; offset <= 2; offset++) late_run(expiring, offset);
    end
  endtask

  // CASE BIST_EVENT

  // An event is in the translation capture register in cycle INSERT_CYCLE after its input transfer
  // and in the queue from the next (Barito-ER specification, section Pipeline and latency), and a
  // run waits for eight cycles in a row in which the fabric is empty up to the queues (same, section
  // BIST). A run requested while events are on their way therefore ends no earlier than one requested
  // on an empty fabric in the insert cycle of the last, by the convention of case bist_drain. The
  // events are still sent.
  localparam logic [10:0] DRAIN_LABEL = 11'h13A;

  task automatic bist_after_events(input int port, input logic [3:0] mask, input int count, input int delay,
                                   input longint run);
    logic [31:0] words [$];
    longint      request;
    longint      done;
    longint      earliest;

    reset_fabric();
    route_label(port, DRAIN_LABEL, mask, 16'h7E21);
    write_word(top_reg_address(TOP_PORT_ENABLE), 32'(1 << port), "PORT_ENABLE");
    follow_time();
    for (int index = 0; index < count; index++)
      words.push_back(make_event(wafer_time.now + 12'd500, DRAIN_LABEL, 2'd2, 2'(index)));
    send_events(port, words);

    while (cycle < accept_cycle[port] + delay) @(negedge clk);
    bist_start = 1'b1;
    request = cycle;
    @(negedge clk);
    bist_start = 1'b0;

    wait_done(request, done);
    earliest = accept_cycle[port] + INSERT_CYCLE + run;
    if (done < earliest)
      fail($sformatf("bist_done at cycle %0d, expected %0d or later (last event taken in cycle %0d, bist_start at %0d)",
                     done, earliest, accept_cycle[port], request));
    expect_links_done("before bist_done");
    for (int link = 0; link < 4; link++) begin
      if (mask[link] && count == 1 && send_cycle[link] != accept_cycle[port] + LATENCY_CYCLES)
        fail($sformatf("link%0d sent the event in cycle %0d, expected %0d", link, send_cycle[link],
                       accept_cycle[port] + LATENCY_CYCLES));
    end
  endtask

  task automatic case_bist_event();
    longint request;
    longint done;
    longint run;

    // Reference run
    pulse_bist_start(request);
    wait_done(request, done);
    run = done - request;

    bist_after_events(3, 4'b0001, 1, 1, run);
    bist_after_events(3, 4'b0001, 1, 6, run);

    // Two events in flight on one stream
    bist_after_events(3, 4'b0010, 2, 1, run);
  endtask

  // MAIN

  initial begin
    string selected;
    if (!$value$plusargs("case=%s", selected)) selected = "preset_kept";
    case_name = selected;
    reset_fabric();
    case (selected)
      "preset_kept": case_preset_kept();
      "bist_drain": case_bist_drain();
      "read_data": case_read_data();
      "late_run": case_late_run();
      "bist_event": case_bist_event();
      default: fail({"no case ", selected});
    endcase
    cycles(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
