  // PORT CASE STEPS

  // The queue cases' own monitor stays off here, so that the main scoreboard judges every link word.
  task automatic reset_for_port_case();
    reset_for_case();
    case_watch = 1'b0;
    set_ready(READY_HIGH);
  endtask

  task automatic start_port_case(string name, int budget);
    watchdog_limit = cycle + budget;
    reset_for_port_case();
    case_begin(name);
  endtask

  // The label's routing entry names the links of mask, and each of those links translates the label
  // to synapse. The other half of the translation word gets the complement.
  task automatic route_label(int port, logic [10:0] label, logic [3:0] mask, logic [15:0] synapse);
    logic [15:0] entry;
    logic [31:0] pair;
    entry = 16'(mask) << (4 * label[1:0]);
    pair = label[0] ? {synapse, ~synapse} : {~synapse, synapse};
    case_write_ok(routing_address(port, int'(label[10:2])), {16'd0, entry});
    for (int link = 0; link < 4; link++)
      if (mask[link])
        case_write_ok(synapse_address(link, int'(label) & ~1), pair);
  endtask

  // Every event that has not gone late must have been sent by now.
  function automatic void check_links_done(string when);
    foreach (boards[link])
      foreach (boards[link].pending[i])
        if (!boards[link].pending[i].late)
          case_fail($sformatf("link%0d never sent %08h %s", link, boards[link].pending[i].word, when));
  endfunction

  // CASE PRESET_KEPT

  // TIME_PRESET holds the wafer time for the next time_sync (Barito-ER interface, section Address
  // map), so writes to the other top registers must leave it as written.
  task automatic expect_preset(logic [11:0] preset, string when);
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, {"TIME_PRESET ", when}, 32'h0FFF);
  endtask

  task automatic case_preset_kept();
    logic [11:0] preset;
    logic [11:0] target;
    longint      at;
    logic [31:0] value;

    start_port_case("preset_kept", 1500);
    preset = 12'h5A3;
    case_write_ok(top_reg_address(TOP_TIME_PRESET), {20'd0, preset});
    expect_preset(preset, "after its write");
    case_write_ok(top_reg_address(TOP_PORT_ENABLE), 32'd0);
    expect_preset(preset, "after a PORT_ENABLE write");
    case_write_ok(top_reg_address(TOP_TIME_DIV), 32'd3);
    expect_preset(preset, "after a TIME_DIV write");
    expect_word(top_reg_address(TOP_TIME_DIV), 32'd3, "TIME_DIV after its write", 32'hFFFF);
    case_write_ok(top_reg_address(TOP_BIST_CTRL), 32'd0);
    expect_preset(preset, "after a BIST_CTRL write");
    for (int port = 0; port < 4; port++) begin
      case_write_ok(top_reg_address(TOP_UNROUTED + 4 * port), 32'(12'h0F0 + port));
      expect_preset(preset, $sformatf("after an UNROUTED[%0d] write", port));
    end
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd0, "BIST_STATUS after a BIST_CTRL write of 0", 32'h0FFF_0007);

    // A new TIME_DIV acts from the next tick of the old one, so the bench finds the phase again
    // only after that tick.
    case_write_ok(top_reg_address(TOP_TIME_DIV), 32'd0);
    wait_cycles(8);
    set_time_div(0);

    // Correction of 40 ticks
    // An UNROUTED write lies between the preset and time_sync. Its data is ignored (Barito-ER
    // interface, section Counters), so zero serves. TIME_NOW and TIME_ERROR are judged by the bench's
    // time model on every read.
    at = cycle + 40;
    target = now_after(at) + 12'd40;
    case_write_ok(top_reg_address(TOP_TIME_PRESET), {20'd0, target});
    case_write_ok(top_reg_address(TOP_UNROUTED), 32'd0);
    sync_at(at);
    read_word(top_reg_address(TOP_TIME_NOW), value);
    read_word(top_reg_address(TOP_TIME_ERROR), value);
    wait_cycles(40);
    read_word(top_reg_address(TOP_TIME_NOW), value);
    expect_word(top_reg_address(TOP_TIME_ERROR), 32'd0, "TIME_ERROR after the correction", 32'hFFF);
    if (wafer_time.error != 0)
      case_fail("the correction did not end within 40 cycles");
    case_end(1'b1, "TIME_PRESET through writes of every other top register and a time_sync");
  endtask

  // CASE READ_DATA

  // ahb_hrdata is defined only in the last cycle of a read data phase, and the bench samples it only
  // there. Each read follows a transfer of another kind.
  task automatic case_read_data();
    logic [15:0] route;
    logic [15:0] synapse;

    start_port_case("read_data", 1000);
    route = routing_address(2, 'h0B7);
    synapse = synapse_address(3, 2 * 'h0C5);
    case_write_ok(route, 32'h0000_C3A5);
    case_write_ok(synapse, 32'hF00D_5EED);
    case_write_ok(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC);

    expect_word(synapse, 32'hF00D_5EED, "translation word");
    expect_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC, "TIME_PRESET after a translation read", 32'h0FFF);
    expect_word(route, 32'h0000_C3A5, "routing entry after a top read");
    expect_word(synapse, 32'hF00D_5EED, "translation word after a routing read");
    case_write_ok(link_reg_address(3, LINK_SENT), 32'hFFFF_FFFF);
    expect_word(route, 32'h0000_C3A5, "routing entry after a link register write");
    case_write_ok(link_reg_address(0, LINK_LATE_DROPS), 32'd0);
    expect_word(top_reg_address(TOP_BIST_CTRL), 32'd0, "BIST_CTRL after a link register write");
    expect_word(link_reg_address(3, LINK_QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL of link 3");
    case_write_ok(synapse, 32'h1234_8765);
    expect_word(link_reg_address(3, LINK_SENT), 32'd0, "SENT of link 3 after a table write");
    expect_word(synapse, 32'h1234_8765, "translation word after a link register read");
    case_end(1'b1, "read data after writes and reads of every region");
  endtask

  // CASE LATE_RUN

  // The link output register loads the earliest entry that is still on time in the next cycle,
  // whatever late entries lie ahead of it (Barito-ER specification, sections Link partition and
  // Events and lateness). Link 3 holds one far event while a run of events with one deadline and a
  // later event queue behind it. link3_ready then rises a few cycles before or after the run turns
  // late, so that the register takes the later event from behind late runs of several lengths.
  localparam logic [10:0] RUN_LABEL = 11'h2A5;

  task automatic late_run(int expiring, int offset);
    logic [11:0] deadline;
    int          expected;
    int          sent;
    string       when;

    deadline = now_next() + 12'd60;
    expected = boards[3].expected;
    sent = boards[3].sent;
    when = $sformatf("after %0d events late at once, link3_ready high from their deadline %s %0d", expiring,
                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    drive_links_now(4'h7);
    send(0, make_event(deadline + 12'd900, RUN_LABEL, 2'd0, 2'd0));
    for (int index = 0; index < expiring; index++)
      send(0, make_event(deadline, RUN_LABEL, 2'(index / 4), 2'(index)));
    send(0, make_event(deadline + 12'd16, RUN_LABEL, 2'd3, 2'd3));

    while (now_next() != deadline + 12'(offset))
      @(cycle_done);
    drive_links_now(4'hF);
    wait_cycles(40);
    check_links_done(when);

    expected = boards[3].expected - expected;
    sent = boards[3].sent - sent;
    expect_word(link_reg_address(3, LINK_SENT), 32'(sent), {"SENT ", when});
    expect_word(link_reg_address(3, LINK_LATE_DROPS), 32'(expected - sent), {"LATE_DROPS ", when});
    expect_word(link_reg_address(3, LINK_QUEUE_LEVEL), 32'd0, {"QUEUE_LEVEL ", when});
  endtask

  // The synapse address is all ones, so that every bit below the deadline that the head mux loses
  // shows in the sent word.
  task automatic case_late_run();
    start_port_case("late_run", 4000);
    route_label(0, RUN_LABEL, 4'b1000, 16'hFFFF);
    enable_ports(4'h1);
    for (int expiring = 7; expiring <= 8; expiring++)
      for (int offset = -3; offset <= 2; offset++)
        late_run(expiring, offset);
    drain_and_check();
    case_end(1'b1, "takes from behind late runs of seven and eight entries on link 3");
  endtask

  // BIST RUNS

  localparam int BIST_RUN_CYCLES = 10259;   // end of the BIST_CTRL write to bist_done, as run bist counts it
  localparam int BIST_RUN_LIMIT = 20000;

  task automatic pulse_bist_start(output longint request);
    bist_start <= 1'b1;
    request = done_cycle + 1;
    @(cycle_done);
    bist_start <= 1'b0;
  endtask

  // done is the first cycle with bist_done high.
  task automatic wait_run_done(longint request, output longint done);
    while (bist_busy && cycle < request + BIST_RUN_LIMIT)
      @(cycle_done);
    done = bist_busy ? -1 : bist_done_cycle;
    if (bist_busy)
      case_fail("no bist_done within 20,000 cycles of the request");
    if (bist_fail !== 1'b0)
      case_fail("bist_fail after a clean run");
  endtask

  task automatic reference_run(output longint run);
    longint request;
    longint done;
    reset_for_port_case();
    pulse_bist_start(request);
    wait_run_done(request, done);
    run = done - request;
  endtask

  // CASE BIST_DRAIN

  // A run waits until the fabric is empty and no table access is in progress, for eight consecutive
  // cycles (Barito-ER specification, section BIST). bist_start refuses only a table access whose
  // first data-phase cycle it meets (same, section AHB-Lite slave), so a translation read that it
  // meets later is served. That read is in progress at least up to the last wait state of its data
  // phase and at most up to the cycle in which the phase ends, and the run then ends as one
  // requested in that cycle on an empty fabric would.
  task automatic bist_after_read(int delay, longint run);
    logic [15:0] address;
    logic [31:0] word;
    int          id;
    ahb_item_t   item;
    longint      request;
    longint      done;
    longint      earliest;
    longint      latest;

    reset_for_port_case();
    address = synapse_address(1, 2 * 'h1A6);
    word = 32'h6C39_93C6;
    case_write_ok(address, word);
    id = ahb_post(0, address);
    while (!(data_busy && data_item.id == id))
      @(cycle_done);
    repeat (delay - 1)
      @(cycle_done);
    pulse_bist_start(request);
    ahb_wait(id, item);
    if (item.error)
      case_fail($sformatf("translation read answered ERROR with bist_start %0d cycles after its address phase", delay));
    else if (item.rdata !== word)
      case_fail($sformatf("translation read returns %08h, expected %08h", item.rdata, word));

    wait_run_done(request, done);
    earliest = (item.end_cycle - 1 > request ? item.end_cycle - 1 : request) + run;
    latest = (item.end_cycle > request ? item.end_cycle : request) + run;
    if (done < earliest || done > latest)
      case_fail($sformatf("bist_done in cycle %0d, expected %0d to %0d (read from %0d to %0d, bist_start in %0d)",
                          done, earliest, latest, item.addr_cycle, item.end_cycle, request));
  endtask

  task automatic case_bist_drain();
    ahb_item_t item;
    longint    done;
    longint    run;

    start_port_case("bist_drain", 46000);
    case_access(1'b1, top_reg_address(TOP_BIST_CTRL), 32'd1, item);
    wait_run_done(item.end_cycle, done);
    if (done - item.end_cycle != BIST_RUN_CYCLES)
      case_fail($sformatf("a run from BIST_CTRL takes %0d cycles, expected %0d", done - item.end_cycle,
                          BIST_RUN_CYCLES));
    reference_run(run);
    bist_after_read(2, run);
    bist_after_read(3, run);
    case_end(1'b1, "BIST drain behind a translation read that bist_start meets in its data phase");
  endtask

  // CASE BIST_EVENT

  // An event is in the translation capture register in cycle INSERT_CYCLE after its input transfer
  // and in the queue from the next (Barito-ER specification, section Pipeline and latency). A run
  // requested while events are on their way therefore ends no earlier than one requested on an
  // empty fabric in the insert cycle of the last, and the events are still sent.
  localparam logic [10:0] DRAIN_LABEL = 11'h13A;

  task automatic bist_after_events(int port, logic [3:0] mask, int count, int delay, longint run);
    int     taken_before;
    longint accepted;
    longint request;
    longint done;
    longint earliest;

    reset_for_port_case();
    route_label(port, DRAIN_LABEL, mask, 16'h7E21);
    enable_ports(4'(1 << port));
    taken_before = accepted_count[port];
    for (int index = 0; index < count; index++)
      send(port, make_event(now_next() + 12'd500, DRAIN_LABEL, 2'd2, 2'(index)));
    while (accepted_count[port] < taken_before + count)
      @(cycle_done);
    accepted = last_accept[port];
    while (done_cycle + 1 < accepted + delay)
      @(cycle_done);
    pulse_bist_start(request);

    wait_run_done(request, done);
    earliest = accepted + INSERT_CYCLE + run;
    if (done < earliest)
      case_fail($sformatf("bist_done in cycle %0d, expected %0d or later (last event taken in cycle %0d, bist_start in %0d)",
                          done, earliest, accepted, request));
    check_links_done("before bist_done");
    for (int link = 0; link < 4; link++)
      if (mask[link] && count == 1 && transfer_log[link][$] != accepted + LATENCY_CYCLES)
        case_fail($sformatf("link%0d sent the event in cycle %0d, expected %0d", link, transfer_log[link][$],
                            accepted + LATENCY_CYCLES));
  endtask

  task automatic case_bist_event();
    longint run;

    start_port_case("bist_event", 46000);
    reference_run(run);
    bist_after_events(3, 4'b0001, 1, 1, run);
    bist_after_events(3, 4'b0001, 1, 6, run);

    // Two events in flight on one stream
    bist_after_events(3, 4'b0010, 2, 1, run);
    drain_and_check();
    case_end(1'b1, "BIST drain behind events on their way to a queue");
  endtask
