  // PIN HISTORY

  typedef struct packed {
    logic       hready;
    logic       hreadyout;
    logic       hresp;
    logic       hsel;
    logic [1:0] htrans;
    logic [3:0] in_valid;
    logic [3:0] in_ready;
    logic [3:0] link_valid;
    logic [3:0] link_ready;
  } pins_t;

  pins_t pin_history [256];

  // Called once a cycle from the main bench cycle.
  task automatic watch_reset_cases(longint at);
    pins_t pins;
    pins.hready = ahb_hready;
    pins.hreadyout = ahb_hreadyout;
    pins.hresp = ahb_hresp;
    pins.hsel = ahb_hsel;
    pins.htrans = ahb_htrans;
    pins.in_valid = in_valid;
    pins.in_ready = in_ready;
    pins.link_valid = link_valid;
    pins.link_ready = link_ready;
    pin_history[at & 255] = pins;
  endtask

  function automatic pins_t pins_at(longint at);
    return pin_history[at & 255];
  endfunction

  // The fabric's response pins in cycle at, with the bus's ahb_hready.
  function automatic void expect_bus(longint at, logic hready, logic hreadyout, logic hresp, string what);
    pins_t pins;
    pins = pins_at(at);
    if (pins.hready !== hready || pins.hreadyout !== hreadyout || pins.hresp !== hresp)
      case_fail($sformatf("%s (cycle %0d): hready %b hreadyout %b hresp %b, expected %b %b %b", what, at, pins.hready,
                          pins.hreadyout, pins.hresp, hready, hreadyout, hresp));
  endfunction

  function automatic int transfers_between(int link, longint from, longint to);
    int count;
    pins_t pins;
    count = 0;
    for (longint at = from; at <= to; at++) begin
      pins = pins_at(at);
      if (pins.link_valid[link] === 1'b1 && pins.link_ready[link] === 1'b1)
        count++;
    end
    return count;
  endfunction

  // Raises rst_n a quarter cycle into cycle rise.
  task automatic raise_reset_in(longint rise);
    while (done_cycle < rise - 1)
      @(cycle_done);
    #(period_ns / 4.0);
    if (cycle != rise)
      case_fail($sformatf("rst_n rose in cycle %0d, not %0d", cycle, rise));
    rst_n = 1'b1;
    release_cycle = test_mode ? cycle : cycle + 4;
  endtask

  // FIRST CYCLES AFTER RELEASE

  // With the bus idle and the fabric in reset, a read of the bench slave with three wait states is
  // posted, then a fabric transfer. rst_n rises so that the slave's data phase ends in the first
  // cycle after release (late = 0) or in the second (late = 1), and the fabric transfer's address
  // phase is taken in that cycle.
  task automatic release_behind_slave(bit in_test_mode, bit late, logic [1:0] trans, bit write, logic [15:0] addr,
                                      logic [31:0] wdata, output ahb_item_t slave_item, output ahb_item_t fabric_item);
    int     slave_id;
    int     fabric_id;
    longint posted;
    stop_traffic();
    ahb_wait_all();
    set_ready(READY_HIGH);
    if (in_test_mode) begin
      test_mode <= 1'b1;
      wait_cycles(2);
    end
    assert_reset();
    wait_cycles(6);

    // the slave's data phase runs from posted + 3 to posted + 6
    slave_id = ahb_post(0, 16'h0030, 32'd0, 3'd2, 1'b0);
    fabric_id = ahb_post(write, addr, wdata, 3'd2, 1'b1, trans);
    posted = done_cycle;
    raise_reset_in(in_test_mode ? posted + 6 - late : posted + 2 - late);
    ahb_wait(slave_id, slave_item);
    ahb_wait(fabric_id, fabric_item);
    if (slave_item.end_cycle != release_cycle + late || fabric_item.addr_cycle != release_cycle + late)
      case_fail($sformatf("the slave's data phase ended in cycle %0d and the fabric's address phase came in %0d, not %0d",
                          slave_item.end_cycle, fabric_item.addr_cycle, release_cycle + late));
    if (in_test_mode) begin
      wait_cycles(6);
      test_mode <= 1'b0;
    end
    wait_cycles(2);
  endtask

  // IDLE or BUSY in the first cycle after release, behind a data phase of the bench slave.
  task automatic idle_after_release(string name, bit in_test_mode, logic [1:0] trans);
    ahb_item_t slave_item;
    ahb_item_t fabric_item;
    case_begin(name);
    release_behind_slave(in_test_mode, 1'b0, trans, 1'b0, 16'(random32()), 32'd0, slave_item, fabric_item);
    expect_bus(release_cycle - 1, 1'b0, 1'b0, 1'b1, "cycle 0, in reset, slave waits");
    expect_bus(release_cycle, 1'b1, 1'b0, 1'b1, "cycle 1, slave done");
    expect_bus(release_cycle + 1, 1'b1, 1'b1, 1'b0, "cycle 2");
    if (pins_at(release_cycle).hsel !== 1'b1 || pins_at(release_cycle).htrans !== trans)
      case_fail($sformatf("cycle 1 shows hsel %b htrans %b", pins_at(release_cycle).hsel, pins_at(release_cycle).htrans));
    if (fabric_item.error || fabric_item.end_cycle != release_cycle + 1)
      case_fail($sformatf("the transfer ended %s in cycle %0d", fabric_item.error ? "ERROR" : "OKAY", fabric_item.end_cycle));
    case_end(1'b1, "zero-wait OKAY in cycle 2");
  endtask

  // A top register write in the first cycle after release is served in two cycles.
  task automatic write_after_release();
    ahb_item_t slave_item;
    ahb_item_t fabric_item;
    case_begin("nonseq_after_release");
    release_behind_slave(1'b0, 1'b0, 2'b10, 1'b1, top_reg_address(TOP_TIME_PRESET), 32'h0000_05A5, slave_item,
                         fabric_item);
    expect_bus(release_cycle - 1, 1'b0, 1'b0, 1'b1, "cycle 0, in reset, slave waits");
    expect_bus(release_cycle, 1'b1, 1'b0, 1'b1, "cycle 1, slave done");
    expect_bus(release_cycle + 1, 1'b0, 1'b0, 1'b0, "cycle 2, wait state");
    expect_bus(release_cycle + 2, 1'b1, 1'b1, 1'b0, "cycle 3, write done");
    if (fabric_item.error || fabric_item.end_cycle != release_cycle + 2)
      case_fail($sformatf("the write ended %s in cycle %0d", fabric_item.error ? "ERROR" : "OKAY", fabric_item.end_cycle));
    expect_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_05A5, "TIME_PRESET written in cycle 1", 32'h0000_0FFF);
    case_end(1'b1, "write served, OKAY in cycle 3");
  endtask

  // The slave's data phase still waits in the first cycle after release. The fabric shows the
  // second ERROR cycle, which the master does not see, and then answers the IDLE.
  task automatic idle_behind_late_slave();
    ahb_item_t slave_item;
    ahb_item_t fabric_item;
    case_begin("idle_behind_late_slave");
    release_behind_slave(1'b0, 1'b1, 2'b00, 1'b0, 16'(random32()), 32'd0, slave_item, fabric_item);
    expect_bus(release_cycle, 1'b0, 1'b0, 1'b1, "cycle 1, slave waits");
    expect_bus(release_cycle + 1, 1'b1, 1'b1, 1'b1, "cycle 2, slave done");
    expect_bus(release_cycle + 2, 1'b1, 1'b1, 1'b0, "cycle 3");
    if (slave_item.error || fabric_item.error || fabric_item.end_cycle != release_cycle + 2)
      case_fail($sformatf("the master saw ERROR %b %b, the IDLE ended in cycle %0d", slave_item.error, fabric_item.error,
                          fabric_item.end_cycle));
    case_end(1'b1, "no ERROR reached the master");
  endtask

  // A link register read whose data phase is pending when the fabric enters reset ends with the
  // two-cycle ERROR, and the read behind it is taken in the second cycle and served.
  task automatic pending_across_reset();
    int        pending_id;
    int        next_id;
    ahb_item_t pending_item;
    ahb_item_t next_item;
    case_begin("pending_across_reset");
    stop_traffic();
    ahb_wait_all();
    pending_id = ahb_post(0, link_reg_address(1, LINK_QUEUE_LEVEL));
    next_id = ahb_post(0, top_reg_address(TOP_TIME_PRESET));
    assert_reset();
    wait_cycles(6);
    release_reset();
    ahb_wait(pending_id, pending_item);
    ahb_wait(next_id, next_item);
    if (pending_item.addr_cycle != reset_from - 3)
      case_fail($sformatf("the read's address phase came in cycle %0d, not %0d", pending_item.addr_cycle, reset_from - 3));
    expect_bus(reset_from - 1, 1'b0, 1'b0, 1'b0, "last cycle before reset, wait state");
    expect_bus(reset_from, 1'b0, 1'b0, 1'b1, "first cycle in reset");
    expect_bus(release_cycle - 1, 1'b0, 1'b0, 1'b1, "cycle 0, in reset");
    expect_bus(release_cycle, 1'b0, 1'b0, 1'b1, "cycle 1");
    expect_bus(release_cycle + 1, 1'b1, 1'b1, 1'b1, "cycle 2");
    if (!pending_item.error || pending_item.end_cycle != release_cycle + 1)
      case_fail($sformatf("the pending read ended %s in cycle %0d", pending_item.error ? "ERROR" : "OKAY",
                          pending_item.end_cycle));
    if (next_item.addr_cycle != release_cycle + 1 || next_item.error || next_item.end_cycle != release_cycle + 3 ||
        next_item.rdata !== 32'd0)
      case_fail($sformatf("the read behind it: address phase %0d, end %0d, %s, data %08h", next_item.addr_cycle,
                          next_item.end_cycle, next_item.error ? "ERROR" : "OKAY", next_item.rdata));
    case_end(1'b1, "ERROR in cycles 1 and 2, next read served");
  endtask

  task automatic case_release_answers();
    watchdog_limit = cycle + 1200;
    idle_after_release("idle_after_release", 1'b0, 2'b00);
    idle_after_release("busy_after_release", 1'b0, 2'b01);
    idle_after_release("idle_after_test_mode_pulse", 1'b1, 2'b00);
    write_after_release();
    idle_behind_late_slave();
    pending_across_reset();
  endtask
