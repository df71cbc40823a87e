  // QUEUE CASE EVENTS

  // Each event of a queue case gets an index whose label, class and spare bits make its link word
  // unique within the case. Every event goes in on port 0 and out on all four links.
  int case_deadline [4096];
  int case_events = 0;
  int case_order [$];   // indices in the order port 0 presents them

  function automatic int case_event(int deadline);
    case_deadline[case_events] = deadline & 12'hFFF;
    case_event = case_events;
    case_events++;
  endfunction

  function automatic logic [10:0] case_label(int index);
    return 11'(index % 16);
  endfunction

  function automatic logic [15:0] case_synapse(int link, int label);
    return 16'(16'h1000 * (link + 1) + label * 16'h0101);
  endfunction

  function automatic logic [31:0] case_input_word(int index);
    return {12'(case_deadline[index]), case_label(index), 2'((index / 64) % 4), 5'd0, 2'((index / 16) % 4)};
  endfunction

  function automatic logic [31:0] case_link_word(int index, int link);
    return {12'(case_deadline[index]), case_synapse(link, int'(case_label(index))), 2'((index / 64) % 4),
            2'((index / 16) % 4)};
  endfunction

  function automatic int case_key(int index, int time_value);
    return (case_deadline[index] - time_value) & 12'hFFF;
  endfunction

  task automatic case_send(int deadline);
    int index;
    index = case_event(deadline);
    case_order.push_back(index);
    send(0, case_input_word(index));
  endtask

  // QUEUE REFERENCE MODEL

  // The model holds the state of the cycle that the bench judges next and steps once a cycle. Every
  // link holds the same queue, since every event goes to all four links and their ready inputs move
  // together.
  typedef struct {
    int index;
    bit late;
  } reference_entry_t;

  bit               case_watch = 1'b0;     // link and port checks of the cases
  string            case_name = "";
  int               case_errors = 0;
  bit               reference_on = 1'b0;
  int               reference_start_id = -1;
  int               reference_now = 0;
  bit               reference_tick = 1'b0;
  int               reference_count = 0;
  int               reference_error = 0;
  reference_entry_t reference_queue [$];
  bit               reference_held = 1'b0;
  int               reference_held_index = 0;
  int               reference_drops = 0;
  int               reference_sent = 0;
  int               reference_pending_index [$];
  longint           reference_pending_cycle [$];
  int               reference_now_at [256];
  logic [3:0]       ready_history [256];

  // Situations that a case must reach, set by the step that meets them
  bit seen_skip [3];              // empty register, an on-time entry turns late and a later one is taken
  bit seen_none [3];              // empty register, every on-time entry turns late, nothing taken
  bit seen_take_zero_hold;        // empty register at a step of zero takes an entry of key 0
  bit seen_withdraw_key_one;      // held event of key 1 withdrawn at a step of two
  bit seen_hold_key_two;          // held event of key 2 kept at a step of two
  bit seen_entry_25;              // odd-deadline entry 25 at key 1 through a tick, entries ahead turn late
  int seen_turned_late;           // most on-time entries turning late at one edge

  function automatic void case_fail(string message);
    fail($sformatf("case %s: %s", case_name, message));
  endfunction

  task automatic reference_step(longint at, int accepted);
    int               now_next;
    int               step;
    bit               late_next [$];
    bit               take;
    int               taken;
    int               turned;
    bit               held_next;
    int               index;
    int               key;
    int               place;
    reference_entry_t entry;

    // time base
    if (reference_error > 0)
      now_next = (reference_now + reference_tick + 1) & 12'hFFF;
    else if (reference_error < 0)
      now_next = reference_now;
    else
      now_next = (reference_now + reference_tick) & 12'hFFF;
    step = (now_next - reference_now) & 12'hFFF;

    // lateness of every entry in the next cycle
    turned = 0;
    foreach (reference_queue[i]) begin
      late_next.push_back(reference_queue[i].late | (case_key(reference_queue[i].index, reference_now) < step));
      if (!reference_queue[i].late && late_next[i])
        turned++;
    end
    if (turned > seen_turned_late)
      seen_turned_late = turned;
    if (reference_queue.size() > 25 && step == 1 && !reference_queue[25].late &&
        case_key(reference_queue[25].index, reference_now) == 1 && case_deadline[reference_queue[25].index] % 2 == 1 &&
        late_next[24])
      seen_entry_25 = 1'b1;

    // link output register
    take = 1'b0;
    held_next = reference_held;
    if (reference_held) begin
      key = case_key(reference_held_index, reference_now);
      if (link_ready[0]) begin
        if (key >= 2048)
          case_fail("the reference model sent a late event");
        reference_sent++;
        held_next = 1'b0;
      end else if (key < step) begin
        if (step == 2 && key == 1)
          seen_withdraw_key_one = 1'b1;
        reference_drops++;
        held_next = 1'b0;
      end else if (step == 2 && key == 2) begin
        seen_hold_key_two = 1'b1;
      end
    end else begin
      taken = -1;
      foreach (reference_queue[i])
        if (taken < 0 && !late_next[i])
          taken = i;
      if (taken >= 0) begin
        for (int i = 0; i < taken; i++)
          if (!reference_queue[i].late)
            seen_skip[step] = 1'b1;
        if (step == 0 && case_key(reference_queue[taken].index, reference_now) == 0)
          seen_take_zero_hold = 1'b1;
        take = 1'b1;
        held_next = 1'b1;
        reference_held_index = reference_queue[taken].index;
        reference_queue.delete(taken);
        late_next.delete(taken);
      end else begin
        foreach (reference_queue[i])
          if (!reference_queue[i].late)
            seen_none[step] = 1'b1;
      end
    end

    // late head leaves when the register takes nothing
    if (!take && reference_queue.size() > 0 && reference_queue[0].late) begin
      reference_drops++;
      reference_queue.delete(0);
      late_next.delete(0);
    end

    // insertion behind late entries and entries of equal or smaller key
    if (reference_pending_cycle.size() > 0 && reference_pending_cycle[0] == at) begin
      index = reference_pending_index.pop_front();
      void'(reference_pending_cycle.pop_front());
      key = case_key(index, reference_now);
      if (key >= 2048) begin
        reference_drops++;
      end else begin
        place = 0;
        while (place < reference_queue.size() &&
               (reference_queue[place].late || case_key(reference_queue[place].index, reference_now) <= key))
          place++;
        entry.index = index;
        entry.late = 1'b0;
        reference_queue.insert(place, entry);
        late_next.insert(place, key < step);
      end
    end

    foreach (reference_queue[i])
      reference_queue[i].late = late_next[i];
    reference_held = held_next;

    // an accepted event reaches the sorted insert eight cycles later
    if (accepted >= 0) begin
      reference_pending_index.push_back(accepted);
      reference_pending_cycle.push_back(at + INSERT_CYCLE);
    end

    // prescaler and correction
    if (time_sync)
      reference_error = signed_12(12'(int'(preset_shadow) + int'(reference_tick) - now_next));
    else if (reference_error > 0)
      reference_error--;
    else if (reference_error < 0)
      reference_error += reference_tick;
    reference_count = reference_tick ? int'(time_div_shadow) : reference_count - 1;
    reference_tick = reference_count == 0;
    reference_now = now_next;
  endtask

  // CASE MONITOR

  // Called once a cycle from the main bench cycle, after the AHB monitor.
  task automatic watch_cases(longint at);
    int          accepted;
    ahb_item_t   item;
    logic [31:0] expected;
    ready_history[at & 255] = in_ready;
    if (!case_watch || in_reset(at))
      return;

    // the model starts from the TIME_NOW read of the case, with TIME_DIV at zero
    if (reference_start_id >= 0 && ahb_finished.exists(reference_start_id)) begin
      item = ahb_finished[reference_start_id];
      reference_now = int'(item.rdata[11:0]);
      reference_tick = 1'b1;
      reference_count = 0;
      reference_error = 0;
      reference_on = 1'b1;
      reference_start_id = -1;
    end
    reference_now_at[at & 255] = reference_now;

    accepted = -1;
    if (in_valid[0] && in_ready[0] === 1'b1) begin
      if (!reference_on || case_order.size() == 0) begin
        case_fail($sformatf("port 0 took %08h, which no case sent", in_data[0]));
      end else begin
        accepted = case_order.pop_front();
        if (in_data[0] !== case_input_word(accepted))
          case_fail($sformatf("port 0 took %08h, the case sent %08h", in_data[0], case_input_word(accepted)));
      end
    end

    for (int link = 0; link < 4; link++) begin
      expected = case_link_word(reference_held_index, link);
      if (link_valid[link] !== (reference_on && reference_held))
        case_fail($sformatf("link %0d valid is %b, expected %b", link, link_valid[link], reference_on && reference_held));
      else if (link_valid[link] && link_data[link] !== expected)
        case_fail($sformatf("link %0d sends %08h, expected %08h", link, link_data[link], expected));
      if (reference_on && link_valid[link] === 1'b1 && link_ready[link] &&
          ((int'(link_data[link][31:20]) - reference_now) & 12'hFFF) >= 2048)
        case_fail($sformatf("link %0d transfers a late event, deadline %03h at time %03h", link,
                            link_data[link][31:20], reference_now));
    end

    if (reference_on)
      reference_step(at, accepted);
  endtask

  // CASE STEPS

  task automatic case_begin(string name);
    case_name = name;
    case_errors = errors;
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

  task automatic case_end(bit reached, string shows);
    if (!reached)
      case_fail("the case did not reach its situation");
    $display("case %s: %s (%s)", case_name, errors == case_errors ? "pass" : "FAIL", shows);
  endtask

  // The links are driven here, not by drive_links, so that a change acts in the next cycle.
  task automatic drive_links_now(logic [3:0] value);
    set_ready(READY_DIRECT);
    link_ready <= value;
  endtask

  // A fresh reset of the fabric and of the case model
  task automatic reset_for_case();
    stop_traffic();
    ahb_wait_all();
    drive_links_now(4'h0);
    time_sync <= 1'b0;
    bist_start <= 1'b0;
    wait_cycles(1);
    reference_on = 1'b0;
    reference_start_id = -1;
    reference_queue.delete();
    reference_pending_index.delete();
    reference_pending_cycle.delete();
    reference_held = 1'b0;
    reference_drops = 0;
    reference_sent = 0;
    case_order.delete();
    case_events = 0;
    exact_latency = 0;
    assert_reset();
    wait_cycles(4);
    case_watch = 1'b1;
    release_reset();
    wait_cycles(2);
  endtask

  // The watchdog gives each case its own budget of cycles from its start.
  task automatic start_case(int budget);
    watchdog_limit = cycle + budget;
    reset_for_case();
  endtask

  // AHB ACCESSES

  // With start_in_data, bist_start is high in the first data-phase cycle. With ready_kept, every
  // input port must stay ready from the address phase to the end of the data phase.
  task automatic case_access(bit write, logic [15:0] addr, logic [31:0] data, output ahb_item_t item,
                             input bit start_in_data = 1'b0, input bit ready_kept = 1'b0);
    int id;
    id = ahb_post(write, addr, data);
    if (start_in_data) begin
      while (!(data_busy && data_item.id == id))
        @(cycle_done);
      if (data_item.addr_cycle != done_cycle)
        case_fail("the address phase for bist_start was missed");
      bist_start <= 1'b1;
      @(cycle_done);
      bist_start <= 1'b0;
    end
    ahb_wait(id, item);
    if (ready_kept)
      for (longint at = item.addr_cycle; at <= item.end_cycle; at++)
        if (ready_history[at & 255] !== 4'hF) begin
          case_fail($sformatf("input ready %b in cycle %0d of the transfer", ready_history[at & 255], at));
          break;
        end
  endtask

  task automatic case_write_ok(logic [15:0] addr, logic [31:0] data);
    ahb_item_t item;
    case_access(1'b1, addr, data, item);
    if (item.error)
      case_fail($sformatf("write of %04h refused", addr));
  endtask

  task automatic case_read_expect(logic [15:0] addr, logic [31:0] expected, string what);
    ahb_item_t item;
    case_access(1'b0, addr, 32'd0, item);
    if (item.error)
      case_fail($sformatf("read of %s refused", what));
    else if (item.rdata !== expected)
      case_fail($sformatf("%s reads %08h, expected %08h", what, item.rdata, expected));
  endtask

  task automatic case_write_refused(logic [15:0] addr, logic [31:0] data, string what, bit start_in_data = 1'b0);
    ahb_item_t item;
    case_access(1'b1, addr, data, item, start_in_data);
    if (!item.error)
      case_fail($sformatf("%s answered OKAY, expected ERROR", what));
  endtask

  // QUEUE CASE SEQUENCES

  // Routing entries 0 to 3 of port 0 send labels 0 to 15 to every link, and each link translates
  // label L to its own synapse address.
  task automatic load_case_tables();
    for (int word = 0; word < 4; word++)
      case_write_ok(routing_address(0, word), 32'h0000_FFFF);
    for (int link = 0; link < 4; link++)
      for (int word = 0; word < 8; word++)
        case_write_ok(synapse_address(link, 2 * word), {case_synapse(link, 2 * word + 1), case_synapse(link, 2 * word)});
    case_write_ok(top_reg_address(TOP_PORT_ENABLE), 32'h1);
  endtask

  task automatic start_reference();
    ahb_item_t item;
    reference_start_id = ahb_post(0, top_reg_address(TOP_TIME_NOW));
    ahb_wait(reference_start_id, item);
    if (!reference_on)
      case_fail("the reference model did not start");
  endtask

  task automatic start_queue_case(int budget);
    start_case(budget);
    load_case_tables();
    start_reference();
  endtask

  task automatic check_case_time();
    ahb_item_t item;
    case_access(1'b0, top_reg_address(TOP_TIME_NOW), 32'd0, item);
    if (item.rdata !== 32'(reference_now_at[item.end_cycle & 255]))
      case_fail($sformatf("TIME_NOW reads %08h, the model has %03h", item.rdata, reference_now_at[item.end_cycle & 255]));
  endtask

  task automatic wait_reference_time(int value);
    while (reference_now != (value & 12'hFFF))
      @(cycle_done);
  endtask

  task automatic wait_settled(int entries);
    while (case_order.size() > 0 || reference_pending_index.size() > 0 || !reference_held ||
           reference_queue.size() != entries)
      @(cycle_done);
  endtask

  // Every link's counters against the model, read when no event is in flight. Reads clear them.
  task automatic check_case_counters();
    wait_cycles(12);
    for (int link = 0; link < 4; link++) begin
      case_read_expect(link_reg_address(link, LINK_LATE_DROPS), 32'(reference_drops),
                       $sformatf("LATE_DROPS of link %0d", link));
      case_read_expect(link_reg_address(link, LINK_SENT), 32'(reference_sent), $sformatf("SENT of link %0d", link));
    end
    reference_drops = 0;
    reference_sent = 0;
  endtask

  // A forward correction of size ticks from the cycle whose wafer time is start. From the next
  // cycle on the time steps by two for size cycles.
  task automatic catch_up(int start, int size);
    case_write_ok(top_reg_address(TOP_TIME_PRESET), 32'((start + size) & 12'hFFF));
    if (((start - reference_now) & 12'hFFF) >= 2048)
      case_fail($sformatf("time %03h passed before the correction from %03h", reference_now, start & 12'hFFF));
    wait_reference_time(start);
    time_sync <= 1'b1;
    @(cycle_done);
    time_sync <= 1'b0;
  endtask

  // The link holds a far event while the entries gather, then sends it in the cycle before the one
  // whose wafer time is target, so that the register is empty there and chooses among the entries.
  task automatic empty_at(int target, int step, int offsets [4], int number);
    drive_links_now(4'h0);
    case_send(reference_now + 1500);
    for (int i = 0; i < number; i++)
      case_send(target + offsets[i]);
    wait_settled(number);
    wait_reference_time(target - step);
    drive_links_now(4'hF);
    wait_cycles(12);
  endtask

  // Key 0 and key 1 at the head of the on-time entries when the empty register chooses at a step
  // of one (the wafer time has bit 6 low) and at a step of two (even time, so time + 1 is odd).
  task automatic case_take_keys();
    int target;

    case_begin("key_zero_skipped_step_one");
    target = reference_now + 60;
    if (target & 12'h040)
      target = (target | 12'h03F) + 1;
    empty_at(target, 1, '{0, 1, 3, 0}, 3);
    case_end(seen_skip[1], "key 0 compare at a step of one");

    case_begin("empty_register_all_key_zero");
    target = reference_now + 60;
    empty_at(target, 1, '{0, 0, 0, 0}, 2);
    case_end(seen_none[1], "no take at a step of one while every entry has key 0");

    case_begin("keys_zero_one_skipped_step_two");
    catch_up((reference_now + 30) | 1, 80);
    target = reference_now + 2 * 30;
    empty_at(target, 2, '{0, 1, 2, 4}, 4);
    case_end(seen_skip[2], "key 1 compare at a step of two");
    while (reference_error != 0)
      @(cycle_done);

    case_begin("empty_register_all_key_one_step_two");
    catch_up(reference_now + 30, 80);
    target = reference_now + 2 * 30;
    empty_at(target, 2, '{1, 1, 0, 0}, 2);
    case_end(seen_none[2], "no take at a step of two while every entry has key 0 or 1");
    while (reference_error != 0)
      @(cycle_done);

    // A backward correction holds the time, so the register empties at steps of zero while every
    // on-time entry has key 0, and must take them.
    case_begin("empty_register_key_zero_step_zero");
    drive_links_now(4'h0);
    target = reference_now + 40;
    case_send(reference_now + 1500);
    case_send(target + 1);
    case_send(target + 1);
    wait_settled(2);
    case_write_ok(top_reg_address(TOP_TIME_PRESET), 32'((target - 30) & 12'hFFF));
    wait_reference_time(target);
    time_sync <= 1'b1;
    @(cycle_done);
    time_sync <= 1'b0;
    wait_cycles(3);
    drive_links_now(4'hF);
    wait_cycles(40);
    case_end(seen_take_zero_hold, "take of key 0 entries at a step of zero");

    case_begin("take_keys_counters");
    check_case_counters();
    check_case_time();
    case_end(1'b1, "late drops and transfers of the cases above");
  endtask

  // A held event of key 1 at a step of two from a catch-up is withdrawn, and one of key 2 is kept.
  task automatic case_held();
    int target;

    case_begin("held_key_one_step_two");
    drive_links_now(4'h0);
    catch_up(reference_now + 30, 80);
    target = reference_now + 2 * 25;
    case_send(target + 1);
    wait_settled(0);
    wait_reference_time(target);
    @(cycle_done);
    drive_links_now(4'hF);
    wait_cycles(10);
    case_end(seen_withdraw_key_one, "withdrawal of a held event of key 1 at a step of two");
    while (reference_error != 0)
      @(cycle_done);

    case_begin("held_key_two_step_two");
    drive_links_now(4'h0);
    catch_up(reference_now + 30, 80);
    target = reference_now + 2 * 25;
    case_send(target + 2);
    wait_settled(0);
    wait_reference_time(target);
    @(cycle_done);
    drive_links_now(4'hF);
    wait_cycles(10);
    case_end(seen_hold_key_two, "held event of key 2 kept at a step of two");
    while (reference_error != 0)
      @(cycle_done);

    case_begin("held_counters");
    check_case_counters();
    check_case_time();
    case_end(1'b1, "withdrawal counts of the cases above");
  endtask

  // A full queue of one deadline turns late at one edge while the register is empty, at a step of
  // one with the deadline (and so the wafer time) on a bit pattern and its complement, and at a
  // step of two with the deadline one ahead on a pattern and its complement. An entry whose compare
  // misses its key, or finds it one tick late, is taken by the register and sent late.
  task automatic fill_and_expire(int deadline, int step);
    int distance;
    int target;
    distance = (deadline - reference_now) & 12'hFFF;
    target = deadline - step + 1;
    drive_links_now(4'h0);
    if (distance > 400) begin
      catch_up(reference_now + 12, (distance - 200) / 2);
      while (reference_error != 0)
        @(cycle_done);
    end
    wait_reference_time(deadline - 90);
    case_send(reference_now + 1500);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      case_send(deadline);
    wait_settled(QUEUE_DEPTH);
    if (step == 2)
      catch_up(target - 21, 30);
    wait_reference_time(target - step);
    drive_links_now(4'hF);
    wait_cycles(50);
  endtask

  task automatic case_deep();
    case_begin("full_queue_key_zero_555");
    fill_and_expire(12'h555, 1);
    case_end(seen_turned_late == QUEUE_DEPTH && seen_none[1], "every entry's key 0 compare, bits at 1");
    case_begin("full_queue_key_one_6B4");
    fill_and_expire(12'h6B4, 2);
    case_end(seen_turned_late == QUEUE_DEPTH && seen_none[2], "every entry's key 1 compare, bits of 6B4");
    case_begin("full_queue_key_one_94B");
    fill_and_expire(12'h94B, 2);
    case_end(seen_turned_late == QUEUE_DEPTH && seen_none[2], "every entry's key 1 compare, bits of 94B");
    case_begin("full_queue_key_zero_AAA");
    fill_and_expire(12'hAAA, 1);
    case_end(seen_turned_late == QUEUE_DEPTH && seen_none[1], "every entry's key 0 compare, bits at 0");
    case_begin("deep_counters");
    check_case_counters();
    case_end(1'b1, "late drops of the full queues");
  endtask

  // The main time model takes the new prescaler from the case model, which has followed every
  // cycle since reset. set_time_div is not used here because reads two cycles apart cannot tell
  // the phase of an even period.
  task automatic write_case_time_div(int value);
    longint next_cycle;
    case_write_ok(top_reg_address(TOP_TIME_DIV), 32'(value));
    while (!reference_tick)
      @(cycle_done);
    @(cycle_done);
    wafer_time.time_div = value;
    wafer_time.count = reference_count;
    wafer_time.now = 12'(reference_now);
    wafer_time.error = reference_error;
    wafer_time.wafer = 12'(reference_now + reference_error);
    next_cycle = done_cycle + 1;
    now_history[next_cycle & 255] = wafer_time.now;
    error_history[next_cycle & 255] = wafer_time.error;
    known_history[next_cycle & 255] = 1'b1;
    time_known = 1'b1;
  endtask

  // With one tick every eight cycles, 25 entries ahead turn late at the tick that brings an odd
  // deadline in entry 25 to key 0. That entry is still on time until the next tick and must be sent.
  task automatic case_entry_25();
    int target;

    case_begin("entry_25_odd_deadline");
    write_case_time_div(7);
    drive_links_now(4'h0);
    target = (reference_now + 12) | 1;
    case_send(reference_now + 1000);
    for (int i = 0; i < 25; i++)
      case_send(target - 1);
    case_send(target);
    for (int i = 0; i < 3; i++)
      case_send(target + 4);
    wait_settled(29);
    while (!(reference_now == target - 1 && reference_tick))
      @(cycle_done);
    @(cycle_done);
    drive_links_now(4'hF);
    wait_cycles(60);
    case_end(seen_entry_25, "lateness compare of entry 25 with an odd deadline");

    case_begin("entry_25_counters");
    check_case_counters();
    check_case_time();
    case_end(1'b1, "late drops of the case above");
  endtask

  // Each queue case ends with the main drain, which reads every queue level and counter.
  task automatic run_queue_case(string name);
    case (name)
      "take_keys": begin
        start_queue_case(3000);
        case_take_keys();
      end
      "held": begin
        start_queue_case(2000);
        case_held();
      end
      "deep": begin
        start_queue_case(7000);
        case_deep();
      end
      default: begin
        start_queue_case(2500);
        case_entry_25();
      end
    endcase
    drain_and_check();
    case_watch = 1'b0;
  endtask

  // BIST REFUSAL

  // Table writes refused in the drain phase of a BIST run must leave the tables as they were when
  // a reset ends the run, and a table access whose first data-phase cycle meets bist_start is
  // refused. The reset comes before the March reaches the words written here.
  task automatic case_bist_refusal();
    start_case(1000);
    case_begin("bist_refusal");
    case_write_ok(16'h0FC0, 32'h0000_1234);
    case_write_ok(16'h07C4, 32'h0000_5A5A);
    case_write_ok(16'h67E0, 32'hCAFE_F00D);
    case_read_expect(16'h0FC0, 32'h0000_1234, "routing entry 0x1F0 of port 1");
    case_read_expect(16'h07C4, 32'h0000_5A5A, "routing entry 0x1F1 of port 0");
    case_read_expect(16'h67E0, 32'hCAFE_F00D, "translation word 0x1F8 of link 2");
    case_write_refused(16'h07C4, 32'h0000_BEEF, "routing write meeting bist_start", 1'b1);
    case_write_refused(16'h67E0, 32'h1234_5678, "translation write in the BIST drain");
    case_write_refused(16'h0FC0, 32'h0000_BEEF, "routing write in the BIST drain");
    wait_cycles(20);
    reset_for_case();
    case_read_expect(16'h0FC0, 32'h0000_1234, "routing entry 0x1F0 of port 1 after the reset");
    case_read_expect(16'h07C4, 32'h0000_5A5A, "routing entry 0x1F1 of port 0 after the reset");
    case_read_expect(16'h67E0, 32'hCAFE_F00D, "translation word 0x1F8 of link 2 after the reset");
    case_end(1'b1, "refusal of table writes at and after bist_start");
    case_watch = 1'b0;
  endtask

  // REGISTER CASES

  // Port enables against bist_start, BIST_CTRL writes of 0 and 1, and TIME_DIV read back whole.
  // Input ready is judged from the values recorded in each cycle.
  task automatic case_registers();
    ahb_item_t item;
    longint    start_cycle;

    start_case(1000);
    case_begin("control_write_zero_keeps_enables");
    case_write_ok(top_reg_address(TOP_PORT_ENABLE), 32'hF);
    wait_cycles(2);
    if (ready_history[done_cycle & 255] !== 4'hF)
      case_fail("input ports not ready after PORT_ENABLE");
    case_access(1'b1, top_reg_address(TOP_BIST_CTRL), 32'h0, item, 1'b0, 1'b1);
    wait_cycles(3);
    if (ready_history[done_cycle & 255] !== 4'hF)
      case_fail("a BIST_CTRL write of 0 cleared the ready of an input port");
    case_read_expect(top_reg_address(TOP_PORT_ENABLE), 32'hF, "PORT_ENABLE after a BIST_CTRL write of 0");
    case_end(1'b1, "enables kept through a BIST_CTRL write of 0");

    case_begin("start_pin_clears_enables");
    wait_cycles(1);
    start_cycle = done_cycle + 1;
    bist_start <= 1'b1;
    @(cycle_done);
    bist_start <= 1'b0;
    if (ready_history[start_cycle & 255] !== 4'hF)
      case_fail("input ports not ready in the cycle of bist_start");
    @(cycle_done);
    if (ready_history[(start_cycle + 1) & 255] !== 4'h0)
      case_fail($sformatf("input ready %b in the cycle after bist_start", ready_history[(start_cycle + 1) & 255]));
    reset_for_case();
    case_end(1'b1, "enables cleared by bist_start");

    case_begin("control_write_one_clears_enables");
    case_write_ok(top_reg_address(TOP_PORT_ENABLE), 32'hF);
    wait_cycles(2);
    case_access(1'b1, top_reg_address(TOP_BIST_CTRL), 32'h1, item);
    if (ready_history[item.end_cycle & 255] !== 4'h0)
      case_fail($sformatf("input ready %b in the cycle in which the BIST_CTRL write ends",
                          ready_history[item.end_cycle & 255]));
    @(cycle_done);
    if (ready_history[(item.end_cycle + 1) & 255] !== 4'h0)
      case_fail($sformatf("input ready %b in the cycle after the BIST_CTRL write", ready_history[(item.end_cycle + 1) & 255]));
    reset_for_case();
    case_end(1'b1, "enables cleared by a BIST_CTRL write of 1");

    case_begin("time_div_read_back");
    case_write_ok(top_reg_address(TOP_TIME_DIV), 32'h1234);
    case_read_expect(top_reg_address(TOP_TIME_DIV), 32'h1234, "TIME_DIV");
    case_write_ok(top_reg_address(TOP_TIME_PRESET), 32'h0ABC);
    case_read_expect(top_reg_address(TOP_TIME_PRESET), 32'h0ABC, "TIME_PRESET");
    case_end(1'b1, "TIME_DIV and TIME_PRESET read back whole");
    case_watch = 1'b0;
  endtask
