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

  // RESET ENTRY

  // Every table word that the bench knows, read back through the shadow.
  task automatic expect_known(logic [15:0] addr, string what);
    logic [31:0] expected;
    logic [31:0] lanes;
    if (!shadow.read_expect(addr, 3'd2, expected, lanes))
      case_fail($sformatf("the bench does not know %s at %04h", what, addr));
    expect_word(addr, expected, what, lanes);
  endtask

  task automatic check_tables_kept(string when);
    int words[$] = '{0, 170, 341, 511};
    for (int port = 0; port < 4; port++)
      foreach (words[i])
        expect_known(routing_address(port, words[i]), $sformatf("routing %0d word %0d %s", port, words[i], when));
    for (int link = 0; link < 4; link++)
      for (int index = 0; index < 16; index += 2)
        expect_known(synapse_address(link, int'(label_at(index))),
                     $sformatf("translation %0d label %0d %s", link, label_at(index), when));
  endtask

  // Registers away from their reset values, link 2 stalled with a held event and a queue behind it,
  // and a stream of one event a cycle from port 0 to link 0 and from port 3 to link 1.
  task automatic prepare_reset_entry();
    stop_traffic();
    ahb_wait_all();
    set_ready(READY_HIGH);
    load_tables();
    enable_ports(4'hF);
    write_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC);
    set_time_div(2);
    set_ready(READY_LOW, 4'b0100);
    for (int i = 0; i < 4; i++)
      send(1, event_at(1, index_for(1, 4'b0100), 900, i));
    generator[0] = traffic();
    generator[0].label_index = index_for(0, 4'b0001);
    generator[3] = traffic();
    generator[3].label_index = index_for(3, 4'b0010);
    wait_cycles(40);
    if (!held[2])
      case_fail("link 2 holds no event before the reset");
  endtask

  // rst_n falls in cycle fall and holds low_edges rising edges. In the four cycles from fall the
  // ports, links and the AHB slave work on, and from the fourth edge on every output is in reset.
  task automatic reset_entry(string name, int low_edges);
    longint    fall;
    int        time_id;
    int        preset_id;
    ahb_item_t item;
    pins_t     pins;
    case_begin(name);
    watchdog_limit = cycle + 2500;
    prepare_reset_entry();

    // a TIME_NOW read that ends in the last cycle before reset, and a read pending across it
    time_id = ahb_post(0, top_reg_address(TOP_TIME_NOW));
    preset_id = ahb_post(0, top_reg_address(TOP_TIME_PRESET));
    fall = done_cycle + 1;
    assert_reset();
    raise_reset_in(fall + low_edges);
    while (done_cycle < release_cycle + 2)
      @(cycle_done);
    stop_traffic();
    ahb_wait(time_id, item);
    if (item.error || item.addr_cycle != fall + 1 || item.end_cycle != fall + 3)
      case_fail($sformatf("TIME_NOW read: address phase %0d, end %0d, %s", item.addr_cycle, item.end_cycle,
                          item.error ? "ERROR" : "OKAY"));
    ahb_wait(preset_id, item);
    if (!item.error || item.end_cycle != release_cycle + 1)
      case_fail($sformatf("TIME_PRESET read pending across reset ended %s in cycle %0d", item.error ? "ERROR" : "OKAY",
                          item.end_cycle));

    // working up to the fourth edge
    for (longint at = fall - 1; at < fall + 4; at++) begin
      pins = pins_at(at);
      if (pins.in_ready !== 4'hF || pins.link_valid[2] !== 1'b1)
        case_fail($sformatf("cycle %0d, %0d before reset: in_ready %b link2_valid %b", at, fall + 4 - at, pins.in_ready,
                            pins.link_valid[2]));
    end
    for (int link = 0; link < 2; link++)
      if (transfers_between(link, fall, fall + 3) != 2)
        case_fail($sformatf("link %0d made %0d transfers in the four cycles before reset, not 2", link,
                            transfers_between(link, fall, fall + 3)));
    pins = pins_at(fall + 3);
    if (pins.in_valid[0] !== 1'b1 || pins.in_ready[0] !== 1'b1)
      case_fail("port 0 took no event in the last cycle before reset");
    expect_bus(fall + 3, 1'b1, 1'b1, 1'b0, "last cycle before reset, TIME_NOW done");

    // in reset from the fourth edge to the first cycle after release
    if (reset_from != fall + 4 || release_cycle != fall + low_edges + 4)
      case_fail($sformatf("the bench puts the reset in cycles %0d to %0d", reset_from, release_cycle));
    for (longint at = fall + 4; at <= release_cycle; at++) begin
      pins = pins_at(at);
      if (pins.in_ready !== 4'd0 || pins.link_valid !== 4'd0)
        case_fail($sformatf("cycle %0d in reset: in_ready %b link_valid %b", at, pins.in_ready, pins.link_valid));
      expect_bus(at, 1'b0, 1'b0, 1'b1, "in reset");
    end
    expect_bus(release_cycle + 1, 1'b1, 1'b1, 1'b1, "cycle 2, second ERROR cycle");

    // every register clear, tables kept
    if (in_ready !== 4'd0)
      case_fail($sformatf("in_ready %b after reset", in_ready));
    check_reset_values();
    expect_word(top_reg_address(TOP_TIME_DIV), 32'd0, "TIME_DIV after reset");
    check_empty_after_reset();
    check_tables_kept($sformatf("after %s", name));
    enable_ports(4'hF);
    for (int port = 0; port < 4; port++)
      send_and_wait(port, event_at(port, 11, 300, port));
    drain_and_check(600);
    case_end(1'b1, $sformatf("reset taken %0d cycles after the fall of rst_n and released %0d cycles later",
                             reset_from - fall, release_cycle - reset_from));
  endtask

  task automatic case_reset_entry();
    reset_entry("reset_entry_long", 6);
    reset_entry("reset_entry_one_edge", 1);
  endtask

  // TABLE WRITES CUT BY RESET

  // Writes new_value to addr with its address phase in cycle A, and lets the fabric enter reset in
  // cycle A + offset. rst_n falls four cycles earlier, before the address phase for small offsets.
  task automatic write_into_reset(logic [15:0] addr, logic [31:0] new_value, int offset, output ahb_item_t item);
    longint address_cycle;
    bit     posted;
    bit     asserted;
    int     id;
    ahb_wait_all();
    wait_cycles(2);
    address_cycle = done_cycle + 6;
    posted = 1'b0;
    asserted = 1'b0;
    while (!(posted && asserted)) begin
      if (!posted && done_cycle == address_cycle - 2) begin
        id = ahb_post(1, addr, new_value);
        posted = 1'b1;
      end
      if (!asserted && done_cycle == address_cycle + offset - 5) begin
        assert_reset();
        asserted = 1'b1;
      end
      if (!(posted && asserted))
        @(cycle_done);
    end
    while (done_cycle <= reset_from)
      @(cycle_done);
    release_reset();
    ahb_wait(id, item);
    if (item.addr_cycle != address_cycle || reset_from != address_cycle + offset)
      case_fail($sformatf("address phase in cycle %0d and reset from cycle %0d, not %0d and %0d", item.addr_cycle,
                          reset_from, address_cycle, address_cycle + offset));
  endtask

  // The entries whose addresses differ from addr in one bit of the entry or of the port or link.
  function automatic void neighbours_of(logic [15:0] addr, output logic [15:0] found[$]);
    int low;
    int high;
    found.delete();
    if (decode(addr).region == REGION_ROUTING) begin
      low = 2;
      high = 12;
    end else begin
      low = 2;
      high = 13;
    end
    for (int b = low; b <= high; b++)
      found.push_back(addr ^ (16'd1 << b));
  endfunction

  // A write whose data phase is pending when the fabric enters reset leaves its entry at the old or
  // the new value, and which one is decided by one cycle of the access: every reset before it keeps
  // the old value and every later one gives the new. The sweep runs from a reset in the cycle of
  // the address phase to one just after the data phase ends, where the write is done.
  task automatic cut_write_sweep(string name, logic [15:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                                 logic [31:0] mask);
    logic [15:0] neighbours[$];
    ahb_item_t   item;
    logic [31:0] value;
    int          duration;
    int          first_new;
    bit          landed;
    case_begin(name);
    watchdog_limit = cycle + 4000;
    neighbours_of(addr, neighbours);
    foreach (neighbours[i])
      write_word(neighbours[i], (32'h0F0F_1E1E + 32'h0101_0101 * i) & mask);

    // length of the access without a reset
    ahb_wait(ahb_post(1, addr, old_value), item);
    duration = int'(item.end_cycle - item.addr_cycle);
    first_new = -1;

    for (int offset = 0; offset <= duration + 1; offset++) begin
      write_word(addr, old_value);
      write_into_reset(addr, new_value, offset, item);
      if (item.error != (offset <= duration))
        case_fail($sformatf("reset %0d cycles after the address phase: the write ended %s", offset,
                            item.error ? "ERROR" : "OKAY"));
      read_word(addr, value);
      value &= mask;
      if (value !== (old_value & mask) && value !== (new_value & mask)) begin
        case_fail($sformatf("reset %0d cycles after the address phase: the entry holds %08h, neither old %08h nor new %08h",
                            offset, value, old_value & mask, new_value & mask));
        continue;
      end
      landed = value === (new_value & mask);
      shadow.write(addr, 3'd2, value);
      if (landed && first_new < 0)
        first_new = offset;
      if (!landed && first_new >= 0)
        case_fail($sformatf("reset %0d cycles after the address phase keeps the old entry, one %0d cycles after gave the new",
                            offset, first_new));
      foreach (neighbours[i])
        expect_known(neighbours[i], $sformatf("entry %04h beside %04h, reset %0d cycles after the address phase",
                                              neighbours[i], addr, offset));
    end
    if (first_new == 0)
      case_fail("a write whose address phase fell in reset landed");
    if (first_new < 0)
      case_fail("the write did not land even after its data phase had ended");
    case_end(first_new > 0, first_new > 0 ? $sformatf("access of %0d cycles, SRAM write in cycle A + %0d", duration,
                                                      first_new - 1)
                                          : $sformatf("access of %0d cycles, no SRAM write found", duration));
  endtask

  task automatic case_cut_table_writes();
    stop_traffic();
    ahb_wait_all();
    set_ready(READY_HIGH);
    cut_write_sweep("cut_routing_write", routing_address(1, 181), 32'h0000_3C5A, 32'h0000_C3A5, 32'h0000_FFFF);
    cut_write_sweep("cut_translation_write", synapse_address(2, 1386), 32'h3C5A_96E1, 32'hC3A5_691E, 32'hFFFF_FFFF);
  endtask

  // RESET DURING A BIST RUN

  // bist_start is high in cycle R on an empty fabric, and a one-edge pulse of rst_n makes the fabric
  // take the reset at the edge that ends cycle R + offset; rst_n falls three cycles earlier, before
  // R for offsets of 1 to 3. The run stops, and after release bist_done is low, BIST_STATUS reads
  // zero and a reloaded table carries events (Barito-ER interface, Where requests meet).
  task automatic bist_into_reset(int offset, output bit done_before);
    longint      request;
    longint      fall;
    ahb_item_t   item;
    ahb_wait_all();
    wait_cycles(2);
    request = done_cycle + 6;
    fall = request + offset - 3;
    fork
      begin
        while (done_cycle < request - 1)
          @(cycle_done);
        bist_start <= 1'b1;
        @(cycle_done);
        bist_start <= 1'b0;
      end
      begin
        while (done_cycle < fall - 1)
          @(cycle_done);
        assert_reset();
        release_reset();
      end
    join
    if (bist_request_cycle != request || reset_from != request + offset + 1)
      case_fail($sformatf("R + %0d: bist_start taken in cycle %0d and reset from cycle %0d, not %0d and %0d", offset,
                          bist_request_cycle, reset_from, request, request + offset + 1));
    done_before = bist_done_cycle > request && bist_done_cycle < reset_from;
    wait_cycles(2);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      case_fail($sformatf("R + %0d: bist_done %b bist_fail %b after release", offset, bist_done, bist_fail));
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd0, $sformatf("BIST_STATUS after a reset at R + %0d", offset),
                32'h0FFF_0007);
    load_group(0);
    enable_ports(4'h1);
    for (int index = 0; index < 4; index++)
      send_and_wait(0, event_at(0, index, 300, index));
    drain_and_check(600);
    enable_ports(4'h0);
    if (bist_done !== 1'b0)
      case_fail($sformatf("R + %0d: bist_done rose after release", offset));
  endtask

  // The reset is taken at each edge of the drain, of A_BIST_EN rising and of the first March
  // accesses (R + 1 to R + 24), and at each edge from the last March accesses through A_BIST_EN
  // falling to bist_done rising: R + run - 13 to R + run + 1, where bist_done is first high in
  // cycle R + run of a run without reset, so the last two find it high already.
  task automatic case_bist_reset_edges();
    longint run;
    bit     done_before;
    int     tried;
    int     after_done;
    start_port_case("bist_reset_edges", 220000);
    set_ready(READY_HIGH);
    reference_run(run);
    tried = 0;
    after_done = 0;
    for (int offset = 1; offset <= 24; offset++) begin
      bist_into_reset(offset, done_before);
      tried++;
    end
    for (int offset = int'(run) - 13; offset <= int'(run) + 1; offset++) begin
      bist_into_reset(offset, done_before);
      tried++;
      if (done_before)
        after_done++;
    end
    if (after_done != 2)
      case_fail($sformatf("bist_done rose before the reset in %0d sweeps, not 2", after_done));
    case_end(1'b1, $sformatf("%0d resets at R + 1 to R + 24 and R + %0d to R + %0d, run of %0d cycles", tried,
                             run - 13, run + 1, run));
  endtask
