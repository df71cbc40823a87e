  // RESET PULSE WITHOUT A CLOCK EDGE

  localparam int LINK_ACCESS_CYCLES = 6;   // address phase to the end of a link register access

  // Raises test_mode in the cycle after cycle at and pulses rst_n low while clk is low in that
  // cycle, so that no rising edge falls inside the pulse. The macros change ports with test_mode,
  // so the caller picks a cycle whose first edge has no SRAM access.
  task automatic pulse_reset_after(longint at);
    while (done_cycle < at)
      @(cycle_done);
    test_mode <= 1'b1;
    #(period_ns * 3.0 / 8.0);
    assert_reset();
    #(period_ns / 16.0);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic expect_link_access(int link, int offset, string what);
    ahb_item_t item;
    ahb_wait(ahb_post(0, link_reg_address(link, offset)), item);
    if (item.error)
      fail($sformatf("%s got ERROR", what));
    else if (item.rdata !== 32'd0)
      fail($sformatf("%s reads %0h, expected 0", what, item.rdata));
    if (item.end_cycle - item.addr_cycle != LINK_ACCESS_CYCLES)
      fail($sformatf("%s ended %0d cycles after its address phase, not %0d", what, item.end_cycle - item.addr_cycle,
                     LINK_ACCESS_CYCLES));
  endtask

  // Link reads in test_mode right after the pulse, then the stream from port 0 to link 1 in
  // func. A register that kept its value through the pulse shows as an early or wrong answer, or
  // as a stream that no longer sends.
  task automatic check_after_pulse(string what);
    expect_link_access(0, LINK_SENT, $sformatf("SENT[0] after the pulse %s", what));
    expect_link_access(1, LINK_QUEUE_LEVEL, $sformatf("QUEUE_LEVEL[1] after the pulse %s", what));
    expect_link_access(0, LINK_LATE_DROPS, $sformatf("LATE_DROPS[0] after the pulse %s", what));
    wait_cycles(4);
    test_mode <= 1'b0;
    wait_cycles(2);

    enable_ports(4'h1);
    for (int i = 0; i < 6; i++)
      send(0, event_at(0, index_for(0, 4'b0010), 300, i % 4));
    drain_and_check(300);
  endtask

  // The first pulse falls in the cycle in which link 0 holds the answer of a translation read, six
  // cycles after its address phase. The second falls in the cycle in which link 1 returns the
  // credit of an event from port 0, six cycles after its input transfer. Neither cycle follows an
  // SRAM access.
  task automatic case_reset_pulse();
    int        read_id;
    int        accepted_before;
    ahb_item_t item;
    watchdog_limit = cycle + 3000;
    set_ready(READY_HIGH);
    wait_cycles(4);

    // translation read answer
    read_id = ahb_post(0, synapse_address(0, 902));
    while (!(data_busy && data_item.id == read_id))
      @(cycle_done);
    pulse_reset_after(data_item.addr_cycle + 5);
    check_after_pulse("in a read answer");
    ahb_wait(read_id, item);

    // credit return
    accepted_before = accepted_count[0];
    send(0, event_at(0, index_for(0, 4'b0010), 300, 1));
    while (accepted_count[0] == accepted_before)
      @(cycle_done);
    pulse_reset_after(last_accept[0] + 5);
    check_after_pulse("in a credit return");
  endtask
