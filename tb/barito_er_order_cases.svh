  // ORDER CASE EVENTS

  // Every event of an order case goes to all four links. Labels 1364 to 1367 are routed to every link
  // from every port, so the label gives each event of a port its own word, and the spare bits carry
  // the port.
  localparam int ORDER_FIRST_INDEX = 8;
  localparam int ORDER_BLOCKER_INDEX = 11;
  localparam int NO_BLOCKER = -1;

  typedef struct {
    int port;
    int deadline;
    int class_value;
    int label_index;
  } order_event_t;

  order_event_t order_events [$];
  int           order_sent [4];   // events of each port in the group being built

  function automatic void order_clear();
    order_events.delete();
    for (int port = 0; port < 4; port++)
      order_sent[port] = 0;
  endfunction

  function automatic void order_add(int port, int deadline, int class_value);
    order_event_t item;
    item.port = port;
    item.deadline = deadline & 12'hFFF;
    item.class_value = class_value;
    item.label_index = ORDER_FIRST_INDEX + order_sent[port];
    order_sent[port]++;
    order_events.push_back(item);
  endfunction

  function automatic logic [31:0] order_input_word(order_event_t item);
    return make_event(12'(item.deadline), label_at(item.label_index), 2'(item.class_value), 2'(item.port));
  endfunction

  function automatic logic [31:0] order_link_word(logic [31:0] data, int link);
    logic [15:0] synapse;
    if (!shadow.translate(link, label_of(data), synapse))
      fail($sformatf("order case label %0d has no known synapse at link %0d", label_of(data), link));
    return link_word(data, synapse);
  endfunction

  // EXPECTED ORDER

  // The arbiter's grants with the given port granted last before the group. Every event of the group
  // waits at its buffer head from the first grant on, or arrives before its port's next turn.
  function automatic void order_grants(int last, output int granted[$]);
    int waiting [4][$];
    int top;
    int winner;
    int port;
    granted.delete();
    foreach (order_events[i])
      waiting[order_events[i].port].push_back(i);
    repeat (order_events.size()) begin
      top = -1;
      for (port = 0; port < 4; port++)
        if (waiting[port].size() > 0 && order_events[waiting[port][0]].class_value > top)
          top = order_events[waiting[port][0]].class_value;
      winner = -1;
      for (int step = 1; step <= 4; step++) begin
        port = (last + step) % 4;
        if (winner < 0 && waiting[port].size() > 0 && order_events[waiting[port][0]].class_value == top)
          winner = port;
      end
      granted.push_back(waiting[winner].pop_front());
      last = winner;
    end
  endfunction

  // The queue places each insertion behind every entry of equal or smaller key.
  function automatic void order_sorted(int granted[$], logic [11:0] now, output int order[$]);
    int place;
    order.delete();
    foreach (granted[i]) begin
      place = order.size();
      while (place > 0 && event_key(12'(order_events[order[place - 1]].deadline), now) >
                          event_key(12'(order_events[granted[i]].deadline), now))
        place--;
      order.insert(place, granted[i]);
    end
  endfunction

  function automatic string order_ports(int order[$]);
    string text;
    text = "";
    foreach (order[i])
      text = {text, $sformatf("%0d", order_events[order[i]].port)};
    return text;
  endfunction

  // ORDER CASE STEPS

  // The blocker is taken alone and held in every link output register while the group is queued, so
  // its port is the last one granted before the group. Without a blocker the group is the first
  // traffic after reset, and any port may be granted first.
  task automatic order_group(string name, int blocker_port);
    logic [31:0] blocker;
    logic [11:0] now;
    int          taken_from [4];
    longint      first_taken;
    longint      give_up;
    int          total;
    int          granted [$];
    int          order [$];
    int          matched [$];
    int          candidates;
    bit          same;
    bit          reached;
    string       shown_ports;
    string       expected_ports;
    string       start;
    int          errors_before;
    int          logged;

    errors_before = errors;
    wait_quiet();
    set_ready(READY_LOW);
    total = order_events.size();
    logged = total + (blocker_port == NO_BLOCKER ? 0 : 1);
    reached = 1'b1;

    // blocker in the output registers
    if (blocker_port != NO_BLOCKER) begin
      blocker = make_event(now_next() + 12'd1900, label_at(ORDER_BLOCKER_INDEX), 2'd0, 2'(blocker_port));
      send(blocker_port, blocker);
      give_up = cycle + 100;
      while (cycle < give_up &&
             (boards[0].find_shown() < 0 || boards[1].find_shown() < 0 ||
              boards[2].find_shown() < 0 || boards[3].find_shown() < 0))
        @(cycle_done);
      if (cycle >= give_up) begin
        fail($sformatf("order case %s: the blocker is not held on every link", name));
        reached = 1'b0;
      end
    end

    // the group, from every port in the same cycles
    for (int port = 0; port < 4; port++)
      taken_from[port] = accept_log[port].size();
    foreach (order_events[i])
      send(order_events[i].port, order_input_word(order_events[i]));
    now = now_next();
    give_up = cycle + 100;
    while (!inputs_idle() && cycle < give_up)
      @(cycle_done);
    first_taken = -1;
    for (int port = 0; port < 4; port++) begin
      if (accept_log[port].size() - taken_from[port] != order_sent[port]) begin
        reached = 1'b0;
        continue;
      end
      for (int n = 0; n < order_sent[port]; n++) begin
        if (first_taken < 0)
          first_taken = accept_log[port][taken_from[port]];
        if (accept_log[port][taken_from[port] + n] != first_taken + n)
          reached = 1'b0;
      end
    end
    if (!reached)
      fail($sformatf("order case %s: the ports did not take the group in the same cycles", name));

    // every event queued behind the held register
    wait_cycles(total + 20);
    for (int link = 0; link < 4; link++)
      expect_word(link_reg_address(link, LINK_QUEUE_LEVEL), total - (blocker_port == NO_BLOCKER ? 1 : 0),
                  $sformatf("order case %s: QUEUE_LEVEL[%0d]", name, link));

    // release every link and log the transfers
    for (int link = 0; link < 4; link++) begin
      order_log[link].delete();
      order_watch[link] = 1'b1;
    end
    set_ready(READY_HIGH);
    give_up = cycle + 4 * total + 100;
    while (cycle < give_up &&
           (order_log[0].size() < logged || order_log[1].size() < logged ||
            order_log[2].size() < logged || order_log[3].size() < logged))
      @(cycle_done);
    for (int link = 0; link < 4; link++)
      order_watch[link] = 1'b0;

    // Compare with the order for each possible last grant, and keep the starts that match.
    if (blocker_port != NO_BLOCKER)
      for (int link = 0; link < 4; link++)
        if (order_log[link].size() > 0 && order_log[link].pop_front() !== order_link_word(blocker, link))
          fail($sformatf("order case %s: link%0d did not send the blocker first", name, link));
    candidates = 0;
    for (int last = 0; last < 4; last++) begin
      if (blocker_port != NO_BLOCKER && last != blocker_port)
        continue;
      candidates++;
      order_grants(last, granted);
      order_sorted(granted, now, order);
      same = 1'b1;
      for (int link = 0; link < 4; link++) begin
        if (order_log[link].size() != total) begin
          same = 1'b0;
          continue;
        end
        foreach (order[i])
          if (order_log[link][i] !== order_link_word(order_input_word(order_events[order[i]]), link))
            same = 1'b0;
      end
      if (same)
        matched.push_back(last);
      if (last == (blocker_port == NO_BLOCKER ? 3 : blocker_port))
        expected_ports = order_ports(order);
    end
    shown_ports = "";
    for (int link = 0; link < 4; link++) begin
      if (link > 0)
        shown_ports = {shown_ports, " "};
      for (int i = 0; i < order_log[link].size(); i++)
        shown_ports = {shown_ports, $sformatf("%0d", order_log[link][i][1:0])};
    end
    if (candidates > 1)
      start = "first grant free";
    else
      start = $sformatf("port %0d granted last before it", blocker_port);
    if (matched.size() == 0)
      fail($sformatf("order case %s: links 0 to 3 sent ports %s, expected %s (%s)", name, shown_ports, expected_ports,
                     start));
    $display("case %s: %s (ports %s on links 0 to 3, %s)", name, errors == errors_before && reached ? "pass" : "FAIL",
             shown_ports, start);
    order_clear();
  endtask

  // Deadlines are counted from the cycle in which the group is sent.
  function automatic int order_base(int slack);
    return int'(now_next()) + slack;
  endfunction

  task automatic order_one_per_port(int deadlines [4], int classes [4]);
    for (int port = 0; port < 4; port++)
      order_add(port, deadlines[port], classes[port]);
  endtask

  // ORDER CASES

  task automatic run_order_cases();
    int base;

    watchdog_limit = cycle + 9000;
    stop_traffic();
    ahb_wait_all();
    set_ready(READY_HIGH);
    order_clear();
    wait_cycles(1);
    assert_reset();
    wait_cycles(4);
    release_reset();
    wait_cycles(2);

    // tables: group 2 as loaded by load_tables, then its four labels to every link from every port
    load_group(2);
    for (int port = 0; port < 4; port++)
      write_word(routing_address(port, int'(label_at(ORDER_FIRST_INDEX)) / 4), 32'h0000_FFFF);
    enable_ports(4'hF);
    wait_cycles(4);

    // first grant after reset
    base = order_base(400);
    order_one_per_port('{base, base, base, base}, '{1, 1, 1, 1});
    order_group("order_first_after_reset", NO_BLOCKER);

    // equal deadlines
    base = order_base(400);
    order_one_per_port('{base, base, base, base}, '{1, 1, 1, 1});
    order_group("order_equal_one_class", 1);
    base = order_base(400);
    order_one_per_port('{base, base, base, base}, '{3, 0, 2, 1});
    order_group("order_equal_classes_3021", 2);
    base = order_base(400);
    order_one_per_port('{base, base, base, base}, '{2, 3, 0, 1});
    order_group("order_equal_classes_2301", 3);
    base = order_base(400);
    for (int n = 0; n < 3; n++) begin
      order_add(0, base, 2);
      order_add(3, base, 2);
    end
    order_add(1, base, 2);
    order_add(2, base, 2);
    order_group("order_equal_turns_3113", 2);

    // deadlines one apart, rising and falling with the port number
    base = order_base(400);
    order_one_per_port('{base, base + 1, base + 2, base + 3}, '{1, 1, 1, 1});
    order_group("order_one_apart_rising", 0);
    base = order_base(400);
    order_one_per_port('{base + 3, base + 2, base + 1, base}, '{1, 1, 1, 1});
    order_group("order_one_apart_falling", 0);
    base = order_base(400);
    order_one_per_port('{base, base + 1, base + 2, base + 3}, '{0, 1, 2, 3});
    order_group("order_one_apart_rising_classes", 0);
    base = order_base(400);
    order_one_per_port('{base + 3, base + 2, base + 1, base}, '{0, 1, 2, 3});
    order_group("order_one_apart_falling_classes", 0);

    // Deadlines 0xFFE to 0x001 need a wafer time from about 0x900 to 0xF00, so the case waits for it.
    while (event_key(12'hFFE, now_next()) > 12'd1400 || event_key(12'hFFE, now_next()) < 12'd300)
      @(cycle_done);
    order_one_per_port('{12'hFFE, 12'hFFF, 12'h000, 12'h001}, '{1, 1, 1, 1});
    order_group("order_wrap_rising", 3);
    order_one_per_port('{12'h001, 12'h000, 12'hFFF, 12'hFFE}, '{1, 1, 1, 1});
    order_group("order_wrap_falling", 3);
    order_one_per_port('{12'hFFF, 12'h000, 12'hFFF, 12'h000}, '{2, 1, 0, 3});
    order_group("order_wrap_pairs_classes", 1);

    load_group(2);
    drain_and_check();
  endtask
