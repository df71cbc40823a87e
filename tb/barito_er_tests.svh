  // LATENCY

  task automatic send_and_wait(int port, logic [31:0] data, int limit = 200);
    int     taken_before;
    longint give_up;
    taken_before = accepted_count[port];
    give_up = cycle + limit;
    send(port, data);
    while (accepted_count[port] == taken_before && cycle < give_up)
      @(cycle_done);
    while (on_time_total() > 0 && cycle < give_up)
      @(cycle_done);
    if (cycle >= give_up)
      fail($sformatf("event %08h on port %0d was not delivered", data, port));
  endtask

  task automatic run_latency();
    watchdog_limit = 6000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);
    wait_cycles(4);
    exact_latency = 1;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 16; index++) begin
        send_and_wait(port, event_at(port, index, 400, index % 4, (index + port) % 4));
        wait_cycles(2);
      end
    end
    exact_latency = 0;
    $display("FIGURE latency_cycles %0d", max_latency);
    drain_and_check();
  endtask

  // SUSTAINED WORKLOAD

  function automatic real cycles_per_event(int link);
    if (window_count[link] < 2)
      return 1.0e9;
    return real'(window_last[link] - window_first[link]) / real'(window_count[link] - 1);
  endfunction

  realtime window_from_ns = 0.0;
  realtime window_to_ns = 0.0;

  task automatic run_workload();
    real worst;
    int  dropped;
    watchdog_limit = 9000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 15);
      generator[port].all_links_percent = 50;
      generator[port].short_percent = 12;
      generator[port].late_percent = 3;
    end
    wait_cycles(400);
    window_from = cycle + 1;
    window_from_ns = $realtime;
    wait_cycles(4000);
    window_to = cycle;
    window_to_ns = $realtime;
    stop_traffic();
    drain_and_check();
    worst = 0.0;
    dropped = 0;
    for (int link = 0; link < 4; link++) begin
      if (cycles_per_event(link) > worst)
        worst = cycles_per_event(link);
      if (window_max_gap[link] != 2)
        fail($sformatf("link%0d had a gap of %0d cycles between transfers", link, window_max_gap[link]));
      dropped += boards[link].expected - boards[link].sent;
    end
    if (dropped == 0)
      fail("the workload dropped no late event");
    $display("workload: %0d events sent, %0d dropped as late", boards[0].sent + boards[1].sent + boards[2].sent +
             boards[3].sent, dropped);
    $display("FIGURE link_cycles_per_event %0.3f", worst);
    $display("FIGURE late_forwarded %0d", late_forwarded);
    $display("FIGURE window_from_ns %0.1f", window_from_ns);
    $display("FIGURE window_to_ns %0.1f", window_to_ns);
  endtask

  // RANDOM TRAFFIC

  task automatic run_random();
    real worst;
    int  ids[$];
    ahb_item_t item;
    watchdog_limit = 12000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].all_links_percent = 10;
      generator[port].short_percent = 10;
      generator[port].late_percent = 4;
    end
    wait_cycles(300);
    window_from = cycle + 1;
    wait_cycles(2500);
    window_to = cycle;
    worst = 0.0;
    for (int link = 0; link < 4; link++)
      if (cycles_per_event(link) > worst)
        worst = cycles_per_event(link);
    $display("FIGURE random_cycles_per_event %0.3f", worst);

    // random back-pressure, gaps, withdrawn valids and register reads
    set_ready(READY_RANDOM);
    ready_percent = 70;
    for (int port = 0; port < 4; port++) begin
      generator[port].idle_percent = 15;
      generator[port].withdraw_percent = 3;
      generator[port].short_min = 1;
      generator[port].short_max = 60;
      generator[port].slack_min = 60;
      generator[port].slack_max = 1800;
    end
    for (int step = 0; step < 60; step++) begin
      case (random_range(0, 4))
        0: ids.push_back(ahb_post(0, top_reg_address(TOP_TIME_NOW)));
        1: ids.push_back(ahb_post(0, routing_address(random_range(0, 3), int'(label_at(4 * random_range(0, 3))) / 4)));
        2: ids.push_back(ahb_post(0, synapse_address(random_range(0, 3), int'(label_at(random_range(0, 15))) & ~1)));
        3: ids.push_back(ahb_post(0, link_reg_address(random_range(0, 3), 4 * random_range(0, 2))));
        default: ids.push_back(ahb_post(0, synapse_address(random_range(0, 3), int'(label_at(random_range(0, 15)))), 0, 3'd1));
      endcase
      wait_cycles(random_range(10, 60));
    end
    foreach (ids[i])
      ahb_wait(ids[i], item);
    stop_traffic();
    drain_and_check();
  endtask

  // BIST

  task automatic wait_bist_done(int limit);
    longint give_up;
    give_up = cycle + limit;
    while (bist_busy && cycle < give_up)
      @(cycle_done);
    if (bist_busy)
      fail("BIST did not finish");
  endtask

  task automatic check_tables_zero();
    int words[$] = '{0, 1, 2, 85, 170, 255, 256, 341, 426, 510, 511};
    for (int port = 0; port < 4; port++)
      foreach (words[i])
        expect_word(routing_address(port, words[i]), 32'd0, $sformatf("routing table %0d word %0d", port, words[i]));
    for (int link = 0; link < 4; link++)
      for (int label = 0; label < 2048; label += 146)
        expect_word(synapse_address(link, label & ~1), 32'd0, $sformatf("translation table %0d label %0d", link, label));
  endtask

  task automatic present_junk();
    for (int port = 0; port < 4; port++)
      send(port, make_event(12'(random32()), 11'(random32()), 2'(port), 2'(port)));
  endtask

  task automatic run_bist();
    int ids[$];
    ahb_item_t item;
    watchdog_limit = 19000;
    start_up();

    // a reset in the middle of the March stops the run
    write_word(top_reg_address(TOP_BIST_CTRL), 32'd1);
    wait_cycles(3000);
    assert_reset();
    wait_cycles(3);
    release_reset();
    enable_ports(4'h5);
    expect_word(top_reg_address(TOP_PORT_ENABLE), 32'd5, "PORT_ENABLE after a reset during BIST");
    enable_ports(4'h0);

    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd0, "BIST_STATUS after reset", 32'h0FFF_0007);
    write_word(top_reg_address(TOP_BIST_CTRL), 32'd1);
    present_junk();

    // accesses while busy
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd1, "BIST_STATUS while busy", 32'h0000_0007);
    expect_error(routing_address(2, 17), 0, 3'd2, "routing table during BIST");
    expect_error(synapse_address(1, 20), 1, 3'd2, "translation table during BIST");
    expect_error(synapse_address(3, 1501), 0, 3'd1, "translation halfword during BIST");
    expect_error(top_reg_address(TOP_PORT_ENABLE), 1, 3'd2, "PORT_ENABLE write during BIST");
    expect_word(top_reg_address(TOP_PORT_ENABLE), 32'd0, "PORT_ENABLE during BIST", 32'hF);
    expect_word(link_reg_address(2, LINK_LATE_DROPS), 32'd0, "LATE_DROPS during BIST");
    ids.push_back(ahb_post(0, top_reg_address(TOP_TIME_NOW)));
    wait_cycles(3000);

    // a second request while busy is ignored
    ids.push_back(ahb_post(1, top_reg_address(TOP_BIST_CTRL), 32'd1));
    bist_start <= 1'b1;
    @(cycle_done);
    bist_start <= 1'b0;
    foreach (ids[i])
      ahb_wait(ids[i], item);
    wait_bist_done(17000);
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_request_cycle);
    if (bist_done_cycle - bist_request_cycle > 12000)
      fail("BIST took longer than one run");

    // results and tables after the run
    wait_cycles(2);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after a clean run", bist_done, bist_fail));
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd2, "BIST_STATUS after a clean run", 32'h0FFF_0007);
    expect_word(top_reg_address(TOP_PORT_ENABLE), 32'd0, "PORT_ENABLE after BIST", 32'hF);
    check_tables_zero();
    if (accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3] != 0)
      fail("an input port took an event around BIST");
    stop_traffic();

    // the fabric works again once software reloads it
    load_group(0);
    enable_ports(4'h1);
    for (int index = 0; index < 4; index++)
      send_and_wait(0, event_at(0, index, 300, index));
    drain_and_check();
    if (bist_done !== 1'b1)
      fail("bist_done fell without a new run");
  endtask

  task automatic run_bist_fault();
    logic [15:0] short_marker;
    logic [15:0] stuck_marker;
    int          ids[$];
    ahb_item_t   item;
    logic [31:0] expected_status;
    watchdog_limit = 16000;
    if (!$value$plusargs("sram_short=%h", short_marker) || !$value$plusargs("sram_stuck1=%h", stuck_marker)) begin
      fail("run bist_fault needs +sram_short and +sram_stuck1");
      return;
    end
    start_up();

    // The markers arm a short in routing SRAM 3 and translation SRAM 1 of
    // link 2, and a stuck bit in routing SRAM 1 and translation SRAM 0 of
    // link 0. They go in after the tables that traffic uses, in words that
    // traffic never reads, because an armed short spoils every later write.
    load_tables(4'b0011);
    write_word(routing_address(3, 77), {16'd0, short_marker});
    write_word(synapse_address(2, 1030), {16'd0, short_marker}, 3'd1);
    write_word(routing_address(1, 100), {16'd0, stuck_marker});
    write_word(synapse_address(0, 600), {16'd0, stuck_marker}, 3'd1);
    enable_ports(4'hF);
    set_ready(READY_RANDOM);
    ready_percent = 80;
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 8);
      generator[port].idle_percent = 20;
      generator[port].short_percent = 5;
    end
    wait_cycles(300);

    // start from BIST_CTRL with table accesses queued behind it
    ids.push_back(ahb_post(0, synapse_address(1, 900)));
    ids.push_back(ahb_post(1, top_reg_address(TOP_BIST_CTRL), 32'd1));
    ids.push_back(ahb_post(0, routing_address(0, 5)));
    ids.push_back(ahb_post(1, synapse_address(1, 900), 32'h1234_5678));
    ids.push_back(ahb_post(0, synapse_address(3, 902)));
    ids.push_back(ahb_post(1, routing_address(3, 300), 32'h0000_1111));
    ids.push_back(ahb_post(1, top_reg_address(TOP_PORT_ENABLE), 32'hF));
    ids.push_back(ahb_post(0, top_reg_address(TOP_PORT_ENABLE)));
    ids.push_back(ahb_post(0, synapse_address(0, 0), 32'd0, 3'd1));
    foreach (ids[i])
      ahb_wait(ids[i], item);
    wait_bist_done(16000);
    wait_cycles(2);

    expected_status = 32'h0000_0006 | (32'd1 << (16 + 3)) | (32'd1 << (20 + 2 * 2 + 1)) | (32'd1 << (16 + 1)) |
                      (32'd1 << 20);
    expect_word(top_reg_address(TOP_BIST_STATUS), expected_status, "BIST_STATUS with four faulty macros", 32'h0FFF_0007);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("bist_done %b bist_fail %b after a failing run", bist_done, bist_fail));
    stop_traffic();
    drain_and_check();
  endtask

  task automatic run_bist_traffic();
    int        ids[$];
    ahb_item_t item;
    longint    start_cycle;
    watchdog_limit = 15000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_RANDOM);
    ready_percent = 85;
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].idle_percent = 10;
      generator[port].short_percent = 10;
      generator[port].late_percent = 3;
    end
    wait_cycles(400);

    // table accesses in flight across the start
    ids.push_back(ahb_post(1, routing_address(2, 50), 32'h0000_4321));
    ids.push_back(ahb_post(0, routing_address(2, 50)));
    ids.push_back(ahb_post(1, synapse_address(0, 500), 32'hABCD_0123));
    ids.push_back(ahb_post(0, synapse_address(0, 500)));
    ids.push_back(ahb_post(0, synapse_address(3, 1366)));
    ids.push_back(ahb_post(0, routing_address(1, 341)));

    // bist_start in the cycle after port 0 took an event
    while (last_accept[0] != cycle)
      @(cycle_done);
    start_cycle = cycle + 1;
    bist_start <= 1'b1;
    @(cycle_done);
    bist_start <= 1'b0;
    ids.push_back(ahb_post(0, synapse_address(1, 2)));
    ids.push_back(ahb_post(1, top_reg_address(TOP_PORT_ENABLE), 32'hF));
    ids.push_back(ahb_post(0, top_reg_address(TOP_PORT_ENABLE)));
    ids.push_back(ahb_post(1, routing_address(0, 0), 32'hFFFF));
    ids.push_back(ahb_post(0, top_reg_address(TOP_BIST_STATUS)));
    foreach (ids[i])
      ahb_wait(ids[i], item);
    if (bist_request_cycle != start_cycle)
      fail("bist_start was not seen as a request");
    wait_bist_done(16000);
    wait_cycles(2);
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd2, "BIST_STATUS after a run in traffic", 32'h0FFF_0007);
    if (bist_fail !== 1'b0)
      fail("bist_fail after a clean run in traffic");
    wait_cycles(50);
    stop_traffic();
    drain_and_check();

    // ports come back once reloaded
    load_group(0);
    enable_ports(4'h2);
    for (int index = 0; index < 4; index++)
      send_and_wait(1, event_at(1, index, 300, 3 - index));
    drain_and_check();
  endtask

  // RESET IN TRAFFIC

  task automatic run_reset();
    int          ids[$];
    int          pending_write;
    ahb_item_t   item;
    logic [31:0] value;
    watchdog_limit = 6000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_RANDOM);
    ready_percent = 80;
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].short_percent = 10;
    end
    wait_cycles(300);

    // a translation write whose address phase follows the fall of rst_n and
    // whose data phase is pending when the fabric enters reset, followed by
    // accesses to every partition as soon as the bus allows
    pending_write = ahb_post(1, synapse_address(3, 900), 32'h7777_1111);
    for (int link = 0; link < 4; link++) begin
      ids.push_back(ahb_post(0, link_reg_address(link, LINK_LATE_DROPS)));
      ids.push_back(ahb_post(1, synapse_address(link, 902), {16'(link), 16'h0C0C}));
      ids.push_back(ahb_post(0, synapse_address(link, 902)));
      ids.push_back(ahb_post(0, link_reg_address(link, LINK_SENT)));
      ids.push_back(ahb_post(0, link_reg_address(link, LINK_QUEUE_LEVEL)));
    end
    ids.push_back(ahb_post(0, routing_address(2, 0)));
    ids.push_back(ahb_post(0, top_reg_address(TOP_PORT_ENABLE)));
    ids.push_back(ahb_post(0, top_reg_address(TOP_UNROUTED + 4)));
    assert_reset();
    wait_cycles(5);
    release_reset();
    ahb_wait(pending_write, item);
    if (item.addr_cycle >= reset_from)
      fail($sformatf("write meant to be pending across reset took its address phase in cycle %0d, in reset",
                     item.addr_cycle));
    if (!item.error)
      fail("write pending across reset did not end with ERROR");
    for (int i = 0; i < ids.size(); i++) begin
      ahb_wait(ids[i], item);
      if (i == 0 && item.addr_cycle != release_cycle + 1)
        fail($sformatf("first access after reset taken in cycle %0d, not %0d", item.addr_cycle, release_cycle + 1));
      if (item.error)
        fail($sformatf("access at %04h after reset got ERROR", item.addr));
      else if (decode(item.addr).region == REGION_LINK_REG && item.rdata != 0)
        fail($sformatf("register %04h reads %0h after reset", item.addr, item.rdata));
      else if (decode(item.addr).region == REGION_TOP_REG && item.rdata != 0)
        fail($sformatf("register %04h reads %0h after reset", item.addr, item.rdata));
    end
    ids.delete();

    // tables survive the reset, and the ports come back when enabled
    expect_word(routing_address(0, 170), {16'd0, mask_at(0, 7), mask_at(0, 6), mask_at(0, 5), mask_at(0, 4)},
                "routing word after reset");
    enable_ports(4'hF);
    wait_cycles(200);

    // a reset while the bench slave owns the data phase, and a fabric
    // access whose address phase is in the first cycle after release
    for (int i = 0; i < 6; i++)
      ids.push_back(ahb_post(0, 16'h0030 + 16'(4 * (i % 4)), 32'd0, 3'd2, 1'b0));
    wait_cycles(4);
    assert_reset();
    wait_cycles(3);
    for (int i = 0; i < 6; i++)
      ids.push_back(ahb_post(1, 16'h0010 + 16'(4 * i), 32'd0, 3'd2, 1'b0));
    foreach (ids[i])
      ahb_wait(ids[i], item);
    ids.delete();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle + 4;
    while (cycle < release_cycle - 2)
      @(cycle_done);
    for (int link = 0; link < 4; link++)
      ids.push_back(ahb_post(0, link_reg_address(3 - link, LINK_SENT)));
    ids.push_back(ahb_post(0, synapse_address(1, 902)));
    for (int i = 0; i < ids.size(); i++) begin
      ahb_wait(ids[i], item);
      if (i == 0 && item.addr_cycle != release_cycle)
        fail($sformatf("first access after the second reset taken in cycle %0d, not %0d", item.addr_cycle,
                       release_cycle));
      if (item.error || (decode(item.addr).region == REGION_LINK_REG && item.rdata != 0))
        fail($sformatf("access at %04h after the second reset: error %b data %0h", item.addr, item.error, item.rdata));
    end
    enable_ports(4'hF);
    wait_cycles(300);
    stop_traffic();
    drain_and_check();

    // reset with every queue, receive buffer and input buffer full
    fill_every_buffer();
    assert_reset();
    wait_cycles(3);
    release_reset();
    check_empty_after_reset();
    enable_ports(4'hF);

    // In test mode rst_n bypasses the synchronizers, so with rst_n high a
    // held link event must stay.
    set_ready(READY_LOW, 4'b0100);
    send(1, event_at(1, index_for(1, 4'b0100), 900, 2));
    for (int i = 0; i < 40 && link_valid[2] !== 1'b1; i++)
      @(cycle_done);
    wait_cycles(2);
    test_mode <= 1'b1;
    wait_cycles(10);
    if (!held[2])
      fail("link2 lost its held event when test_mode rose");
    assert_reset();
    wait_cycles(3);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(10);
    test_mode <= 1'b0;
    set_ready(READY_HIGH);
    wait_cycles(2);
    assert_reset();
    wait_cycles(4);
    release_reset();
    wait_cycles(2);
    enable_ports(4'hF);

    // In test mode a reset of a single clock edge clears every register
    // too. The fabric is stalled first, so no table is read while the
    // macros change ports.
    fill_every_buffer();
    wait_cycles(20);
    test_mode <= 1'b1;
    wait_cycles(2);
    assert_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(10);
    test_mode <= 1'b0;
    check_empty_after_reset();
    enable_ports(4'hF);
    for (int port = 0; port < 4; port++)
      send_and_wait(port, event_at(port, 11, 300, port));
    drain_and_check();
  endtask

  task automatic fill_every_buffer();
    set_ready(READY_LOW);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].label_index = 11;   // every link
      generator[port].slack_min = 1500;
      generator[port].slack_max = 1900;
    end
    for (int link = 0; link < 4; link++)
      wait_queue_full(link);
    wait_inputs_blocked(16);
    for (int link = 0; link < 4; link++)
      if (boards[link].on_time_count() != STALLED_LINK_EVENTS)
        fail($sformatf("stalled link%0d holds %0d accepted events, not %0d", link, boards[link].on_time_count(),
                       STALLED_LINK_EVENTS));
    stop_traffic();
  endtask

  // Nothing that was in flight may reach a link or a counter.
  task automatic check_empty_after_reset();
    set_ready(READY_HIGH);
    wait_cycles(40);
    check_counters();
    for (int link = 0; link < 4; link++)
      expect_word(link_reg_address(link, LINK_QUEUE_LEVEL), 32'd0, $sformatf("QUEUE_LEVEL[%0d] after reset", link));
  endtask

  // HELD LINK EVENTS THAT EXPIRE

  task automatic expire_case(int port, int link, int slack, int offset);
    logic [31:0] data;
    longint      late_cycle;
    int          sent_before;
    int          withdrawn_before;
    int          index;
    index = index_for(port, 4'b0001 << link);
    sent_before = boards[link].sent;
    withdrawn_before = boards[link].withdrawn;
    data = event_at(port, index, slack, random_range(0, 3));
    send(port, data);
    late_cycle = late_from(deadline_of(data));
    while (cycle < late_cycle + offset - 2)
      @(cycle_done);
    manual_ready[link] = 1;
    while (cycle < late_cycle + 3)
      @(cycle_done);
    manual_ready[link] = 0;
    wait_cycles(2);
    if (offset < 0 && boards[link].sent != sent_before + 1)
      fail($sformatf("link%0d did not send %08h one cycle taken_before it went late", link, data));
    if (offset >= 0 && boards[link].withdrawn != withdrawn_before + 1)
      fail($sformatf("link%0d did not withdraw %08h when it went late", link, data));
  endtask

  // A full queue of one deadline turns late at once. The link then sends
  // one follower every two cycles and one late entry leaves in between, so
  // the late block at the head ends once at every position. The output
  // register holds one more event of that deadline, and the followers start
  // only once the queue is full, so none of them can take a place in it.
  task automatic expire_full_queue();
    logic [11:0] deadline;
    longint      late_cycle;
    int          port;
    set_ready(READY_LOW, 4'b0001);
    deadline = now_next() + 12'd250;
    for (int i = 0; i < QUEUE_DEPTH + 1; i++) begin
      port = i % 4;
      send(port, make_event(deadline, label_at(index_for(port, 4'b0001)), 2'd1, 2'(port), 5'(i / 4)));
    end
    wait_queue_full(0);
    for (port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 4);
      generator[port].label_index = index_for(port, 4'b0001);
      generator[port].class_value = 1;
      generator[port].slack_min = 1000;
      generator[port].slack_max = 1500;
    end
    wait_cycles(30);
    expect_word(link_reg_address(0, LINK_QUEUE_LEVEL), QUEUE_DEPTH, "QUEUE_LEVEL[0] with the followers waiting");
    late_cycle = late_from(deadline);
    while (cycle < late_cycle - 1)
      @(cycle_done);
    set_ready(READY_HIGH, 4'b0001);
    wait_cycles(200);
    stop_traffic();
    wait_quiet();
    set_ready(READY_MANUAL);
  endtask

  task automatic run_expiry();
    int offsets[5] = '{-2, -1, 0, 1, 2};
    int link;
    watchdog_limit = 8000;
    start_up();
    load_tables(4'b0001);
    enable_ports(4'hF);
    set_ready(READY_MANUAL);
    wait_cycles(2);
    for (int round = 0; round < 10; round++) begin
      link = round % 4;
      expire_case((round + 1) % 4, link, 30, offsets[round % 5]);
    end
    expire_full_queue();

    // every phase of the tick with a divider
    set_time_div(6);
    for (int phase = 0; phase < 7; phase++) begin
      for (int choice = 1; choice < 4; choice++) begin
        while (wafer_time.count != phase)
          @(cycle_done);
        link = (phase + choice) % 4;
        expire_case(choice, link, 4, offsets[choice]);
      end
    end
    set_ready(READY_HIGH);
    drain_and_check();
  endtask

  // STARVED LOW CLASS

  task automatic run_starve();
    int          flood_index [3];
    logic [31:0] victim;
    logic [31:0] level;
    longint      accepted_at;
    watchdog_limit = 6000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);
    for (int port = 1; port < 3; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].label_index = index_for(port, 4'b0001);
      generator[port].class_value = 3;
      generator[port].slack_min = 400;
      generator[port].slack_max = 600;
    end
    wait_cycles(200);

    // The floods keep the queue full: its entries and the three stages
    // behind the arbiter hold QUEUE_DEPTH events.
    read_word(link_reg_address(0, LINK_QUEUE_LEVEL), level);
    if (level < QUEUE_DEPTH - 3 || level > QUEUE_DEPTH)
      fail($sformatf("QUEUE_LEVEL[0] reads %0d behind the floods, not within 3 of %0d", level, QUEUE_DEPTH));
    victim = event_at(0, index_for(0, 4'b0001), 20, 0);
    send(0, victim);

    // Starved events also wait in launch registers and input buffers, and
    // reach the receive buffers only after their keys have wrapped. Input
    // 3's are a class above input 0's, so its stream is popped alone once
    // every two cycles behind the full queue, and wrapped events arrive
    // behind a waiting head as well as into an empty buffer.
    for (int i = 1; i < 8; i++)
      send(0, event_at(0, index_for(0, 4'b0001), 20 + i, 0));
    for (int i = 0; i < 8; i++)
      send(3, event_at(3, index_for(3, 4'b0001), 20 + i, 1));
    while (accepted_count[0] == 0)
      @(cycle_done);
    accepted_at = last_accept[0];

    // keep the floods until the victims' distance has wrapped into the
    // on-time half again
    while (!(cycle > accepted_at + 2200))
      @(cycle_done);
    if (boards[0].match(link_word(victim, synapse_at(0, label_of(victim)))) != -1)
      fail("the starved event is not late in the bench");
    stop_traffic();
    drain_and_check();
  endtask

  // TIME CORRECTIONS

  function automatic logic [11:0] now_after(longint at);
    time_base copy;
    copy = new();
    copy.time_div = wafer_time.time_div;
    copy.count = wafer_time.count;
    copy.now = wafer_time.now;
    copy.error = wafer_time.error;
    copy.wafer = wafer_time.wafer;
    for (longint step = cycle + 1; step < at; step++)
      copy.step(0, 12'd0);
    return copy.now;
  endfunction

  task automatic sync_at(longint at);
    while (cycle < at - 1)
      @(cycle_done);
    time_sync <= 1'b1;
    @(cycle_done);
    time_sync <= 1'b0;
  endtask

  int sync_count = 0;

  // The mark follows the preset write by a varying number of cycles.
  task automatic correct_time(int difference, int settle);
    longint      at;
    logic [11:0] preset;
    logic [31:0] value;
    at = cycle + 40 + sync_count % 3;
    sync_count++;
    preset = now_after(at) + 12'(difference);
    write_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset});
    sync_at(at);
    wait_cycles(3);
    read_word(top_reg_address(TOP_TIME_ERROR), value);
    if (settle > 0) begin
      while (wafer_time.error != 0)
        @(cycle_done);
      wait_cycles(settle);
      read_word(top_reg_address(TOP_TIME_NOW), value);
      if (value[11:0] != wafer_time.wafer && value[11:0] != wafer_time.wafer - 12'd1 && value[11:0] != wafer_time.wafer - 12'd2)
        fail($sformatf("TIME_NOW %0d is not the running wafer time %0d", value[11:0], wafer_time.wafer));
      expect_word(top_reg_address(TOP_TIME_ERROR), 32'd0, "TIME_ERROR after a correction", 32'hFFF);
    end
  endtask

  task automatic run_timesync();
    int differences[8] = '{1, -1, 10, -10, 1800, -1800, 2100, -2100};
    watchdog_limit = 13000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].idle_percent = 40;
      generator[port].short_percent = 15;
      generator[port].short_max = 60;
      generator[port].late_percent = 3;
      generator[port].slack_min = 100;
      generator[port].slack_max = 1500;
    end
    wait_cycles(100);
    foreach (differences[i])
      correct_time(differences[i], 5);

    // a second mark while a correction runs replaces the rest
    correct_time(300, 0);
    wait_cycles(100);
    correct_time(-40, 5);
    stop_traffic();
    drain_and_check();
  endtask

  // TABLES, REGISTERS AND BACK-PRESSURE

  task automatic check_reset_values();
    int top_offsets[$] = '{TOP_PORT_ENABLE, TOP_TIME_PRESET, TOP_TIME_DIV, TOP_TIME_ERROR, TOP_BIST_CTRL,
                           TOP_BIST_STATUS, TOP_UNROUTED, TOP_UNROUTED + 4, TOP_UNROUTED + 8, TOP_UNROUTED + 12};
    foreach (top_offsets[i])
      expect_word(top_reg_address(top_offsets[i]), 32'd0, $sformatf("top register %02h after reset", top_offsets[i]));
    for (int link = 0; link < 4; link++)
      for (int offset = 0; offset <= LINK_QUEUE_LEVEL; offset += 4)
        expect_word(link_reg_address(link, offset), 32'd0, $sformatf("link %0d register %02h after reset", link, offset));
  endtask

  // Reads back at several spacings, since a register that loses its value
  // may do so in alternate cycles.
  task automatic check_preset_register();
    logic [11:0] values[$] = '{12'hFFF, 12'h001, 12'hA5A, 12'h5A5, 12'h000};
    logic [31:0] value;
    foreach (values[i]) begin
      write_word(top_reg_address(TOP_TIME_PRESET), {20'hFFFFF, values[i]});
      for (int gap = 0; gap < 4; gap++) begin
        read_word(top_reg_address(TOP_TIME_PRESET), value);
        wait_cycles(gap);
      end
    end
  endtask

  task automatic check_error_responses();
    logic [15:0] unmapped[$] = '{16'h2000, 16'h3FFC, 16'h8400, 16'hBFFC, 16'hC040, 16'hFFFC};
    ahb_item_t   item;
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 0, 3'd2, "unmapped");
      expect_error(unmapped[i], 1, 3'd2, "unmapped");
    end
    expect_error(routing_address(0, 3), 0, 3'd0, "byte");
    expect_error(routing_address(1, 3), 1, 3'd1, "routing halfword");
    expect_error(synapse_address(2, 10), 0, 3'd3, "doubleword");
    expect_error(synapse_address(2, 11), 1, 3'd0, "translation byte");
    expect_error(link_reg_address(1, LINK_SENT), 0, 3'd1, "register halfword");
    expect_error(top_reg_address(TOP_TIME_DIV), 1, 3'd1, "register halfword");
    ahb_wait(ahb_post(0, top_reg_address(TOP_TIME_NOW), 32'd0, 3'd2, 1'b1, 2'b00), item);
    ahb_wait(ahb_post(1, synapse_address(0, 4), 32'd0, 3'd2, 1'b1, 2'b01), item);
  endtask

  task automatic check_halfwords();
    logic [15:0] value;
    for (int link = 0; link < 4; link++) begin
      for (int label = 1000; label < 1002; label++) begin
        value = 16'(random32());
        write_word(synapse_address(link, label), addr_lane(label, value), 3'd1);
        expect_word(synapse_address(link, label), addr_lane(label, value), $sformatf("translation %0d halfword %0d", link, label),
                    label % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF, 3'd1);
      end
      read_back(synapse_address(link, 1000));
      write_word(synapse_address(link, 1050), 32'h1111_2222 * (link + 1));
      write_word(synapse_address(link, 1051), addr_lane(1051, 16'hBEEF), 3'd1);
      read_back(synapse_address(link, 1050));
      write_word(synapse_address(link, 2046), addr_lane(2046, 16'h0FF0 + 16'(link)), 3'd1);
      read_back(synapse_address(link, 2046));
    end
  endtask

  function automatic logic [31:0] addr_lane(int label, logic [15:0] value);
    return label % 2 ? {value, 16'd0} : {16'd0, value};
  endfunction

  task automatic read_back(logic [15:0] addr);
    ahb_item_t item;
    ahb_wait(ahb_post(0, addr), item);
  endtask

  task automatic check_port_enables();
    int taken_before [4];
    for (int port = 0; port < 4; port++) begin
      taken_before[port] = accepted_count[port];
      for (int i = 0; i < 4; i++)
        send(port, event_at(port, i, 500, 1));
    end
    wait_cycles(30);
    for (int port = 0; port < 4; port++)
      if (accepted_count[port] != taken_before[port])
        fail($sformatf("port %0d took an event while disabled", port));
    enable_ports(4'b0100);
    wait_cycles(30);
    for (int port = 0; port < 4; port++)
      if ((accepted_count[port] != taken_before[port]) != (port == 2))
        fail($sformatf("port %0d took %0d events with only port 2 enabled", port, accepted_count[port] - taken_before[port]));
    generator[2] = traffic(0, 16);
    wait_cycles(20);
    enable_ports(4'b1011);
    wait_cycles(40);
    generator[2].active = 0;
    wait_cycles(20);
    enable_ports(4'hF);
    wait_cycles(100);
  endtask

  task automatic check_equal_deadlines();
    logic [11:0] deadline;
    deadline = now_next() + 12'd400;
    set_ready(READY_LOW, 4'b0010);
    for (int i = 0; i < 6; i++) begin
      send(0, make_event(deadline, label_at(index_for(0, 4'b0010)), 2'(i), 2'd0, 5'(i)));
      send(1, make_event(deadline, label_at(index_for(1, 4'b0010)), 2'(3 - i % 4), 2'd1));
    end
    send(2, make_event(deadline, label_at(15), 2'd1, 2'd2));
    wait_cycles(40);
    set_ready(READY_HIGH, 4'b0010);
    wait_cycles(40);
  endtask

  // ARBITRATION ORDER

  task automatic wait_quiet();
    while (!inputs_idle() || on_time_total() > 0)
      @(cycle_done);
    wait_cycles(20);
  endtask

  // Every listed port offers count events of one deadline to the link from
  // the same cycle on. Equal deadlines leave in insertion order, so the
  // link shows the arbiter's grants. Returns the port of each transfer.
  task automatic race(int link, int ports[$], int classes[$], int count, output int order[$]);
    logic [11:0] deadline;
    longint      give_up;
    int          total;
    wait_quiet();
    deadline = now_next() + 12'd800;
    order_log[link].delete();
    order_watch[link] = 1;
    foreach (ports[i])
      for (int n = 0; n < count; n++)
        send(ports[i], make_event(deadline, label_at(index_for(ports[i], 4'b0001 << link)), 2'(classes[i]),
                                  2'(ports[i]), 5'(n)));
    total = ports.size() * count;
    give_up = cycle + 400;
    while (order_log[link].size() < total && cycle < give_up)
      @(cycle_done);
    order_watch[link] = 0;
    order.delete();
    for (int i = 0; i < order_log[link].size(); i++)
      order.push_back(int'(order_log[link][i][1:0]));
    if (order.size() != total)
      fail($sformatf("link%0d sent %0d of %0d racing events", link, order.size(), total));
  endtask

  function automatic string ports_text(int order[$]);
    string text;
    text = "";
    foreach (order[i])
      text = {text, $sformatf("%0d", order[i])};
    return text;
  endfunction

  // Every racing input keeps a head at every grant, so equal classes take
  // turns and a higher class always goes first.
  task automatic check_arbitration();
    int order[$];
    int expected[$];
    bit wrong;
    for (int link = 0; link < 4; link++) begin
      race(link, '{1, 3}, '{2, 2}, 6, order);
      for (int i = 1; i < order.size(); i++)
        if (order[i] == order[i - 1]) begin
          fail($sformatf("link%0d granted inputs 1 and 3 as %s, not in turn", link, ports_text(order)));
          break;
        end

      race(link, '{0, 1, 2, 3}, '{1, 1, 1, 1}, 4, order);
      for (int i = 1; i < order.size(); i++)
        if (order[i] != (order[i - 1] + 1) % 4) begin
          fail($sformatf("link%0d granted four inputs as %s, not round-robin", link, ports_text(order)));
          break;
        end

      race(link, '{0, 1, 2, 3}, '{1, 3, 0, 2}, 4, order);
      expected = '{1, 1, 1, 1, 3, 3, 3, 3, 0, 0, 0, 0, 2, 2, 2, 2};
      wrong = order.size() != expected.size();
      foreach (order[i])
        if (i < expected.size() && order[i] != expected[i])
          wrong = 1;
      if (wrong)
        fail($sformatf("link%0d granted classes 1, 3, 0, 2 of inputs 0 to 3 as %s", link, ports_text(order)));
    end
  endtask

  // Link 0 is stalled until its queue holds QUEUE_DEPTH events and its
  // output register one more. The arbiter must then grant nothing, so no
  // credit returns and no input takes an event until the link runs again.
  // The drain must deliver the whole backlog at one event every two cycles.
  task automatic check_back_pressure();
    int          ids[$];
    ahb_item_t   item;
    int          taken;
    int          backlog;
    int          sent_before;
    longint      give_up;
    set_ready(READY_LOW, 4'b0001);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].label_index = index_for(port, 4'b0001);
      generator[port].slack_min = 1500;
      generator[port].slack_max = 1900;
    end
    wait_queue_full(0);
    wait_inputs_blocked(16);
    taken = accepted_total();
    backlog = boards[0].on_time_count();
    if (backlog != STALLED_LINK_EVENTS)
      fail($sformatf("stalled link0 holds %0d accepted events, not %0d", backlog, STALLED_LINK_EVENTS));

    // table traffic while every lookup and the arbiter are stalled
    for (int port = 0; port < 4; port++)
      ids.push_back(ahb_post(0, routing_address(port, 0)));
    ids.push_back(ahb_post(0, synapse_address(0, 0)));
    ids.push_back(ahb_post(0, synapse_address(0, 2046)));
    ids.push_back(ahb_post(1, routing_address(0, 200), 32'h0000_0011));
    ids.push_back(ahb_post(1, synapse_address(0, 800), {synapse_at(0, 11'd801), synapse_at(0, 11'd800)}));
    ids.push_back(ahb_post(0, routing_address(0, 200)));
    ids.push_back(ahb_post(0, synapse_address(0, 800)));
    ids.push_back(ahb_post(1, synapse_address(0, 1024), {synapse_at(0, 11'd1025), synapse_at(0, 11'd1024)}));
    foreach (ids[i])
      ahb_wait(ids[i], item);
    wait_cycles(100);
    expect_word(link_reg_address(0, LINK_QUEUE_LEVEL), QUEUE_DEPTH, "QUEUE_LEVEL[0] of the full queue");
    if (accepted_total() != taken)
      fail($sformatf("the inputs took %0d events while link0's queue was full", accepted_total() - taken));

    // drain at the link rate
    stop_traffic();
    sent_before = boards[0].sent;
    window_count[0] = 0;
    window_max_gap[0] = 0;
    window_from = cycle + 1;
    window_to = NEVER;
    set_ready(READY_HIGH, 4'b0001);
    give_up = cycle + 2 * backlog + 100;
    while (boards[0].on_time_count() > 0 && cycle < give_up)
      @(cycle_done);
    window_to = cycle;
    if (boards[0].on_time_count() > 0)
      fail($sformatf("link0 still owes %0d events after its drain", boards[0].on_time_count()));
    if (boards[0].sent - sent_before != backlog)
      fail($sformatf("link0 sent %0d events from a backlog of %0d", boards[0].sent - sent_before, backlog));
    if (window_max_gap[0] != 2)
      fail($sformatf("link0 drained its full queue with a gap of %0d cycles", window_max_gap[0]));
    wait_cycles(20);

    // the new entries route as written
    send_and_wait(0, make_event(now_next() + 12'd300, 11'd800, 2'd2, 2'd0));
    send_and_wait(0, make_event(now_next() + 12'd300, 11'd801, 2'd1, 2'd0));
  endtask

  task automatic check_stream_stalls();
    int     stream_index;
    int     rival_index;
    longint first;
    longint last;
    int     count;
    logic [31:0] level;
    stream_index = index_for(0, 4'b0001);
    rival_index = index_for(1, 4'b0001);
    set_ready(READY_LOW, 4'b0001);
    wait_cycles(4);
    count = accepted_count[0];
    for (int i = 0; i < 30; i++)
      send(0, event_at(0, stream_index, 1000 + i, 0));
    send(1, event_at(1, rival_index, 900, 3), 8);
    send(1, event_at(1, rival_index, 901, 3), 10);
    send(1, event_at(1, rival_index, 902, 3));
    first = -1;
    while (accepted_count[0] < count + 30) begin
      @(cycle_done);
      if (first < 0 && accepted_count[0] > count)
        first = last_accept[0];
    end
    last = last_accept[0];
    if (last - first > 29 + 3)
      fail($sformatf("one stream of 30 events with three rival grants took %0d cycles at its input", last - first + 1));
    wait_cycles(30);
    read_word(link_reg_address(0, LINK_QUEUE_LEVEL), level);
    if (level != 32)
      fail($sformatf("QUEUE_LEVEL %0d after 33 insertions behind a stalled link", level));
    set_ready(READY_HIGH, 4'b0001);
    wait_cycles(100);
  endtask

  function automatic logic [15:0] counter_address(int number);
    if (number < 4)
      return link_reg_address(number, LINK_LATE_DROPS);
    if (number < 8)
      return link_reg_address(number - 4, LINK_SENT);
    return top_reg_address(TOP_UNROUTED + 4 * (number - 8));
  endfunction

  function automatic event_counter counter_object(int number);
    return counter_at(counter_address(number));
  endfunction

  // One late and one on-time event for every link and an unrouted event on
  // every port, drained, so that every counter owes at least one event.
  task automatic count_one_of_each();
    for (int link = 0; link < 4; link++) begin
      send(link, event_at(link, index_for(link, 4'b0001 << link), -400, 1));
      send(link, event_at(link, index_for(link, 4'b0001 << link), 300, 1));
      send(link, event_at(link, 15, 300, 2));
    end
    drain();
    for (int number = 0; number < 12; number++) begin
      counter_object(number).settle(done_cycle);
      if (counter_object(number).owed(done_cycle) < 1)
        fail($sformatf("%s owes no event before the clearing write", counter_object(number).name));
    end
  endtask

  task automatic run_table();
    watchdog_limit = 12000;
    start_up();
    check_reset_values();
    check_preset_register();
    check_error_responses();
    check_halfwords();
    load_tables();
    set_ready(READY_HIGH);
    check_port_enables();
    check_equal_deadlines();
    check_arbitration();
    for (int port = 0; port < 4; port++)
      send(port, event_at(port, 15, 300, port));
    check_back_pressure();
    check_stream_stalls();
    drain_and_check();

    // Each clearing write clears its own counter only. Every counter holds
    // events before each write, since a read clears as well.
    for (int target = 0; target < 12; target++) begin
      count_one_of_each();
      write_word(counter_address(target), 32'hFFFF_FFFF - 32'(target));
      check_counters();
    end
  endtask

  // READ-TO-CLEAR COUNTERS

  localparam int KIND_SENT = 0;
  localparam int KIND_DROPS = 1;
  localparam int KIND_UNROUTED = 2;

  typedef struct {
    longint      at;
    int          what;   // 0 post the accesses, 1 ready high, 2 ready low, 3 send
    logic [31:0] data;
  } step_t;

  task automatic after_cycle(longint at);
    while (done_cycle < at)
      @(cycle_done);
  endtask

  // Posts accesses that must follow each other as consecutive transfers.
  task automatic access_run(bit writes[$], logic [15:0] addrs[$], output ahb_item_t items[$]);
    int        ids[$];
    ahb_item_t item;
    foreach (addrs[i])
      ids.push_back(ahb_post(writes[i], addrs[i], random32()));
    items.delete();
    foreach (ids[i]) begin
      ahb_wait(ids[i], item);
      if (item.error)
        fail($sformatf("%s at %04h got ERROR", item.write ? "write" : "read", item.addr));
      if (i > 0 && item.addr_cycle != items[i - 1].end_cycle)
        fail($sformatf("access at %04h taken in cycle %0d, not in cycle %0d in which the one before ended",
                       item.addr, item.addr_cycle, items[i - 1].end_cycle));
      items.push_back(item);
    end
  endtask

  function automatic int access_cycles(logic [15:0] addr);
    return decode(addr).region == REGION_LINK_REG ? 6 : 2;
  endfunction

  // Reads and, with write_percent, clearing writes of random counters while
  // traffic runs: runs of back-to-back reads of one counter, a read and a
  // write of one counter in consecutive transfers, and reads of several
  // counters or of QUEUE_LEVEL in between.
  task automatic access_counters(int cycles, int write_percent);
    longint      stop_at;
    bit          writes[$];
    logic [15:0] addrs[$];
    ahb_item_t   items[$];
    int          number;
    stop_at = done_cycle + cycles;
    while (done_cycle < stop_at) begin
      writes.delete();
      addrs.delete();
      number = random_range(0, 11);
      case (random_range(0, 3))
        0: begin
          for (int i = random_range(2, 4); i > 0; i--) begin
            writes.push_back(chance(write_percent));
            addrs.push_back(counter_address(number));
          end
        end
        1: begin
          for (int i = 0; i < 3; i++) begin
            writes.push_back(chance(write_percent));
            addrs.push_back(counter_address(random_range(0, 11)));
          end
        end
        2: begin
          writes.push_back(0);
          addrs.push_back(link_reg_address(number % 4, LINK_QUEUE_LEVEL));
          writes.push_back(chance(write_percent));
          addrs.push_back(link_reg_address(number % 4, number < 6 ? LINK_SENT : LINK_LATE_DROPS));
        end
        default: begin
          writes.push_back(chance(write_percent));
          addrs.push_back(counter_address(number));
        end
      endcase
      access_run(writes, addrs, items);
      wait_cycles(random_range(0, 8));
    end
  endtask

  // With no write since reset, the reads of each counter add up to the
  // bench's own count of its events.
  task automatic check_read_sums();
    for (int k = 0; k < 4; k++) begin
      if (sent_counter[k].writes + late_counter[k].writes + unrouted_counter[k].writes != 0)
        fail("a counter was written before its reads were summed");
      if (sent_counter[k].returned != boards[k].sent)
        fail($sformatf("reads of SENT[%0d] add up to %0d, the link sent %0d", k, sent_counter[k].returned, boards[k].sent));
      if (late_counter[k].returned != boards[k].expected - boards[k].sent)
        fail($sformatf("reads of LATE_DROPS[%0d] add up to %0d, the link dropped %0d", k, late_counter[k].returned,
                       boards[k].expected - boards[k].sent));
      if (unrouted_counter[k].returned != unrouted[k])
        fail($sformatf("reads of UNROUTED[%0d] add up to %0d, the port dropped %0d", k, unrouted_counter[k].returned,
                       unrouted[k]));
      if (boards[k].sent == 0 || boards[k].expected == boards[k].sent || unrouted[k] == 0)
        fail($sformatf("link or port %0d counted no event of some kind", k));
      $display("counters: link%0d %0d sent and %0d dropped in %0d and %0d reads, port %0d %0d unrouted in %0d reads",
               k, boards[k].sent, boards[k].expected - boards[k].sent, sent_counter[k].reads, late_counter[k].reads,
               k, unrouted[k], unrouted_counter[k].reads);
    end
  endtask

  // Link 0 holds an event while twenty entries of an earlier deadline turn
  // late in its queue, and late events arrive at its insertion every cycle.
  // The held event turns late while the late entries leave the head one a
  // cycle, so the link counts an insertion drop, a head drop and the
  // withdrawal in one cycle. LATE_DROPS[0] is read back to back throughout.
  task automatic three_drops_in_a_cycle();
    logic [11:0] held_deadline;
    logic [11:0] queued_deadline;
    longint      late_cycle;
    longint      withdraw_cycle;
    bit          writes[$];
    logic [15:0] addrs[$];
    ahb_item_t   items[$];
    int          withdrawn_before;
    set_ready(READY_LOW, 4'b0001);
    wait_cycles(4);
    held_deadline = now_next() + 12'd220;
    send(0, make_event(held_deadline, label_at(index_for(0, 4'b0001)), 2'd1, 2'd0));
    wait_cycles(30);
    if (link_valid[0] !== 1'b1)
      fail("link0 does not hold its event");
    queued_deadline = held_deadline - 12'd10;
    for (int i = 0; i < 20; i++)
      send(i % 4, make_event(queued_deadline, label_at(index_for(i % 4, 4'b0001)), 2'd1, 2'(i % 4), 5'(i)));
    late_cycle = late_from(queued_deadline);
    withdraw_cycle = late_from(held_deadline);
    withdrawn_before = boards[0].withdrawn;
    after_cycle(late_cycle - 30);
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].label_index = index_for(port, 4'b0001);
      generator[port].late_percent = 100;
    end
    for (int i = 0; i < 4; i++) begin
      writes.push_back(0);
      addrs.push_back(link_reg_address(0, LINK_LATE_DROPS));
    end
    while (done_cycle < late_cycle + 40)
      access_run(writes, addrs, items);
    stop_traffic();
    if (boards[0].withdrawn != withdrawn_before + 1 || withdraw_log[0].size() == 0 || withdraw_log[0][$] != withdraw_cycle)
      fail($sformatf("link0 did not withdraw its held event in cycle %0d", withdraw_cycle));
    set_ready(READY_HIGH);
  endtask

  // Counted events at given cycles around a run of consecutive accesses
  // (R read, W write) to one counter. Offsets count from the end of the
  // first access. first_read is what the read of the run returns and
  // next_read what a later read returns. Transfers are timed by link_ready,
  // insertion drops and unrouted events by their input transfer on an
  // otherwise idle fabric.
  task automatic boundary_case(int kind, int index, string pattern, int offsets[$], int first_read, int next_read);
    logic [15:0] addr;
    int          duration;
    int          port;
    int          link;
    longint      post_at;
    longint      first_end;
    longint      targets[$];
    step_t       steps[$];
    step_t       step;
    int          position;
    int          ids[$];
    ahb_item_t   finished;
    ahb_item_t   items[$];
    int          log_from;
    longint      seen[$];
    logic [31:0] value;
    string       name;

    link = index;
    port = kind == KIND_UNROUTED ? index : (index + 1) % 4;
    addr = kind == KIND_SENT ? link_reg_address(link, LINK_SENT) :
           kind == KIND_DROPS ? link_reg_address(link, LINK_LATE_DROPS) : top_reg_address(TOP_UNROUTED + 4 * port);
    name = $sformatf("%s %s at", counter_at(addr).name, pattern);
    foreach (offsets[i])
      name = $sformatf("%s %0d", name, offsets[i]);
    duration = access_cycles(addr);

    // events held at the link, and the counter cleared
    set_ready(READY_MANUAL);
    foreach (manual_ready[k])
      manual_ready[k] = 0;
    if (kind == KIND_SENT)
      foreach (offsets[i])
        send(port, event_at(port, index_for(port, 4'b0001 << link), 900 + i, 1));
    wait_cycles(40);
    if (kind == KIND_SENT && link_valid[link] !== 1'b1)
      fail($sformatf("%s: link%0d holds no event", name, link));
    read_counter(addr, value);
    wait_cycles(12);
    unrouted_exact[port] = kind == KIND_UNROUTED;
    insert_exact[link] = kind == KIND_DROPS;

    // the plan: an idle bus takes an access posted after cycle P in cycle P + 2
    post_at = done_cycle + 14;
    first_end = post_at + 2 + duration;
    steps.delete();
    step.at = post_at;
    step.what = 0;
    steps.push_back(step);
    foreach (offsets[i]) begin
      targets.push_back(first_end + offsets[i]);
      case (kind)
        KIND_SENT: begin
          step.at = targets[i] - 2;
          step.what = 1;
          steps.push_back(step);
          step.at = targets[i] - 1;
          step.what = 2;
          steps.push_back(step);
        end
        KIND_DROPS: begin
          step.at = targets[i] - INSERT_CYCLE - 2;
          step.what = 3;
          steps.push_back(step);
        end
        default: begin
          step.at = targets[i] - 3 - 2;
          step.what = 3;
          steps.push_back(step);
        end
      endcase
    end
    steps.sort() with (item.at);
    log_from = kind == KIND_SENT ? transfer_log[link].size() : accept_log[port].size();

    foreach (steps[i]) begin
      if (steps[i].at < done_cycle || (i == 0 && steps[i].at == done_cycle))
        fail($sformatf("%s: step planned for cycle %0d is already past", name, steps[i].at));
      after_cycle(steps[i].at);
      case (steps[i].what)
        0: foreach (pattern[j])
             ids.push_back(ahb_post(pattern.substr(j, j) == "W", addr, random32()));
        1: manual_ready[link] = 1;
        2: manual_ready[link] = 0;
        default: send(port, kind == KIND_DROPS ? event_at(port, index_for(port, 4'b0001 << link), -400, 1)
                                               : event_at(port, 15, 300, 1));
      endcase
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], finished);
      items.push_back(finished);
    end
    wait_cycles(12);

    // the plan was kept
    if (items[0].addr_cycle != post_at + 2 || items[0].end_cycle != first_end)
      fail($sformatf("%s: first access in cycles %0d to %0d, planned %0d to %0d", name, items[0].addr_cycle,
                     items[0].end_cycle, post_at + 2, first_end));
    foreach (items[i])
      if (i > 0 && (items[i].addr_cycle != items[i - 1].end_cycle || items[i].end_cycle != items[i].addr_cycle + duration))
        fail($sformatf("%s: access %0d in cycles %0d to %0d", name, i, items[i].addr_cycle, items[i].end_cycle));
    seen.delete();
    if (kind == KIND_SENT)
      for (int i = log_from; i < transfer_log[link].size(); i++)
        seen.push_back(transfer_log[link][i]);
    else
      for (int i = log_from; i < accept_log[port].size(); i++)
        seen.push_back(accept_log[port][i] + (kind == KIND_DROPS ? INSERT_CYCLE : 3));
    if (seen.size() != targets.size())
      fail($sformatf("%s: %0d events counted, planned %0d", name, seen.size(), targets.size()));
    else
      foreach (seen[i])
        if (seen[i] != targets[i])
          fail($sformatf("%s: event %0d counted in cycle %0d, planned %0d", name, i, seen[i], targets[i]));

    // outcomes
    foreach (items[i])
      if (!items[i].write && items[i].rdata != 32'(first_read))
        fail($sformatf("%s: the read of the run returns %0d, expected %0d", name, items[i].rdata, first_read));
    read_counter(addr, value);
    if (value != 32'(next_read))
      fail($sformatf("%s: the next read returns %0d, expected %0d", name, value, next_read));
    unrouted_exact[port] = 0;
    insert_exact[link] = 0;
  endtask

  // The boundaries of the counters' table, each side of each, for a read, a
  // write, a read then a write and a write then a read.
  task automatic check_boundaries();
    for (int kind = KIND_SENT; kind <= KIND_DROPS; kind++) begin
      boundary_case(kind, 0, "R", '{-5}, 1, 0);
      boundary_case(kind, 1, "R", '{-4}, 0, 1);
      boundary_case(kind, 2, "W", '{-4}, 0, 0);
      boundary_case(kind, 3, "W", '{-3}, 0, 1);
      boundary_case(kind, 0, "RW", '{-5, 2}, 1, 0);
      boundary_case(kind, 1, "RW", '{-4, 3}, 0, 1);
      boundary_case(kind, 2, "WR", '{-4, 1}, 1, 0);
      boundary_case(kind, 3, "WR", '{-3, 2}, 1, 1);
    end
    boundary_case(KIND_UNROUTED, 0, "R", '{-1}, 1, 0);
    boundary_case(KIND_UNROUTED, 1, "R", '{0}, 0, 1);
    boundary_case(KIND_UNROUTED, 2, "W", '{-1}, 0, 0);
    boundary_case(KIND_UNROUTED, 3, "W", '{0}, 0, 1);
    boundary_case(KIND_UNROUTED, 0, "RW", '{-1, 0, 1}, 1, 0);
    boundary_case(KIND_UNROUTED, 1, "RW", '{2}, 0, 1);
    boundary_case(KIND_UNROUTED, 2, "WR", '{-1, 0, 1}, 2, 0);
    boundary_case(KIND_UNROUTED, 3, "WR", '{2}, 0, 1);
    set_ready(READY_HIGH);
  endtask

  task automatic run_counters();
    real worst;
    watchdog_limit = 14000;
    start_up();
    load_tables();
    enable_ports(4'hF);
    set_ready(READY_HIGH);

    // reads in traffic that keeps every link at one event every two cycles
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].all_links_percent = 50;
      generator[port].short_percent = 12;
      generator[port].late_percent = 5;
    end
    wait_cycles(300);
    window_from = cycle + 1;
    access_counters(2000, 0);
    window_to = cycle;
    for (int link = 0; link < 4; link++)
      if (window_max_gap[link] != 2)
        fail($sformatf("link%0d had a gap of %0d cycles between transfers while its counters were read", link,
                       window_max_gap[link]));
    stop_traffic();
    drain();
    three_drops_in_a_cycle();
    drain_and_check();
    check_read_sums();

    // the boundary cycles on a quiet fabric
    check_boundaries();
    drain_and_check();

    // clearing writes and reads in traffic
    for (int port = 0; port < 4; port++) begin
      generator[port] = traffic(0, 16);
      generator[port].all_links_percent = 30;
      generator[port].short_percent = 10;
      generator[port].late_percent = 5;
    end
    set_ready(READY_RANDOM);
    ready_percent = 80;
    access_counters(1500, 40);
    stop_traffic();
    drain_and_check();
  endtask
