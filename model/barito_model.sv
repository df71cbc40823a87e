package barito_model;

  // EVENT FIELDS AND LATENESS

  localparam int LATENCY_CYCLES = 10;
  localparam int INSERT_CYCLE = 8;   // sorted insert, counted from the input transfer
  localparam int AHB_MAX_CYCLES = 16;
  localparam int BIST_OPS_PER_PASS = 5 * 512;

  function automatic logic [11:0] deadline_of(logic [31:0] data);
    return data[31:20];
  endfunction

  function automatic logic [10:0] label_of(logic [31:0] data);
    return data[19:9];
  endfunction

  function automatic logic [1:0] class_of(logic [31:0] data);
    return data[8:7];
  endfunction

  function automatic logic [31:0] make_event(logic [11:0] deadline, logic [10:0] label, logic [1:0] priority_class,
                                            logic [1:0] spare, logic [4:0] reserved = 5'd0);
    return {deadline, label, priority_class, reserved, spare};
  endfunction

  function automatic logic [31:0] link_word(logic [31:0] data, logic [15:0] synapse);
    return {data[31:20], synapse, data[8:7], data[1:0]};
  endfunction

  function automatic logic [11:0] event_key(logic [11:0] deadline, logic [11:0] now);
    return deadline - now;
  endfunction

  function automatic bit is_late(logic [11:0] deadline, logic [11:0] now);
    logic [11:0] key;
    key = event_key(deadline, now);
    return key[11];
  endfunction

  function automatic int signed_12(logic [11:0] value);
    return value[11] ? int'(value) - 4096 : int'(value);
  endfunction

  // WAFER TIME BASE

  // The bench copy of the fabric's time base. Call step() once per cycle, with
  // the time_sync level and the preset of that cycle, to get the next cycle.
  // The prescaler counts down and reloads time_div at each tick.
  class time_base;
    int unsigned time_div;
    int unsigned count;
    logic [11:0] now;
    int error;
    logic [11:0] wafer;

    function new();
      clear();
    endfunction

    function void clear();
      time_div = 0;
      count = 0;
      now = 0;
      error = 0;
      wafer = 0;
    endfunction

    function bit tick();
      return count == 0;
    endfunction

    function void step(bit sync, logic [11:0] preset);
      bit ticked;
      ticked = tick();
      count = ticked ? time_div : count - 1;
      wafer = wafer + 12'(ticked);
      if (error > 0) begin
        now = now + 12'(ticked) + 12'd1;
        error = error - 1;
      end else if (error < 0) begin
        if (ticked)
          error = error + 1;
      end else begin
        now = now + 12'(ticked);
      end
      if (sync) begin
        wafer = preset + 12'(ticked);
        error = signed_12(wafer - now);
      end
    endfunction

    // Prescaler phase such that the tick falls in every cycle c with
    // (c - phase) mod (time_div + 1) == 0, seen from cycle `cycle`.
    function void set_phase(longint cycle, longint phase);
      longint period;
      period = longint'(time_div) + 1;
      count = int'(((phase - cycle) % period + period) % period);
    endfunction

    function bit consistent();
      return 12'(now - wafer) == 12'(-error);
    endfunction
  endclass

  // ADDRESS MAP

  typedef enum int {
    REGION_ROUTING,
    REGION_TRANSLATION,
    REGION_LINK_REG,
    REGION_TOP_REG,
    REGION_UNMAPPED,
    REGION_UNDEFINED
  } region_e;

  typedef struct {
    region_e region;
    int index;
    int entry;
    int offset;
  } target_t;

  localparam int TOP_PORT_ENABLE = 'h00;
  localparam int TOP_TIME_NOW = 'h04;
  localparam int TOP_TIME_PRESET = 'h08;
  localparam int TOP_TIME_DIV = 'h0C;
  localparam int TOP_TIME_ERROR = 'h10;
  localparam int TOP_BIST_CTRL = 'h14;
  localparam int TOP_BIST_STATUS = 'h18;
  localparam int TOP_UNROUTED = 'h20;

  localparam int LINK_LATE_DROPS = 'h00;
  localparam int LINK_SENT = 'h04;
  localparam int LINK_QUEUE_LEVEL = 'h08;

  function automatic logic [15:0] routing_address(int port, int entry);
    return 16'(port * 'h800 + entry * 4);
  endfunction

  function automatic logic [15:0] synapse_address(int link, int label);
    return 16'('h4000 + link * 'h1000 + label * 2);
  endfunction

  function automatic logic [15:0] link_reg_address(int link, int offset);
    return 16'('h8000 + link * 'h100 + offset);
  endfunction

  function automatic logic [15:0] top_reg_address(int offset);
    return 16'('hC000 + offset);
  endfunction

  // Offsets inside a register block that name no register are left
  // undefined, since the map gives the block but not their response.
  function automatic target_t decode(logic [15:0] addr);
    target_t target;
    target.region = REGION_UNMAPPED;
    target.index = 0;
    target.entry = 0;
    target.offset = 0;
    if (addr < 16'h2000) begin
      target.region = REGION_ROUTING;
      target.index = int'(addr[12:11]);
      target.entry = int'(addr[10:2]);
    end else if (addr >= 16'h4000 && addr < 16'h8000) begin
      target.region = REGION_TRANSLATION;
      target.index = int'(addr[13:12]);
      target.entry = int'(addr[11:1]);
    end else if (addr >= 16'h8000 && addr < 16'h8400) begin
      target.index = int'(addr[9:8]);
      target.offset = int'(addr[7:0]);
      target.region = (target.offset <= LINK_QUEUE_LEVEL) ? REGION_LINK_REG : REGION_UNDEFINED;
    end else if (addr >= 16'hC000 && addr < 16'hC040) begin
      target.offset = int'(addr[5:0]);
      if (target.offset <= TOP_BIST_STATUS || (target.offset >= TOP_UNROUTED && target.offset < TOP_UNROUTED + 16))
        target.region = REGION_TOP_REG;
      else
        target.region = REGION_UNDEFINED;
    end
    return target;
  endfunction

  // Whether the slave must answer with ERROR. The halfword test allows only
  // aligned halfwords in the translation table.
  function automatic bit access_error(logic [15:0] addr, logic [2:0] size, bit write, bit bist_busy);
    target_t target;
    target = decode(addr);
    if (target.region == REGION_UNMAPPED)
      return 1;
    if (size == 3'd1)
      return target.region != REGION_TRANSLATION || bist_busy;
    if (size != 3'd2)
      return 1;
    if (bist_busy && (target.region == REGION_ROUTING || target.region == REGION_TRANSLATION))
      return 1;
    if (bist_busy && write && target.region == REGION_TOP_REG && target.offset == TOP_PORT_ENABLE)
      return 1;
    return 0;
  endfunction

  // TABLE SHADOW

  class tables;
    logic [15:0] routing[4][512];
    bit routing_known[4][512];
    logic [15:0] synapse[4][2048];
    bit synapse_known[4][2048];

    function new();
      forget();
    endfunction

    function void forget();
      foreach (routing_known[port, entry])
        routing_known[port][entry] = 0;
      foreach (synapse_known[link, label])
        synapse_known[link][label] = 0;
    endfunction

    function void set_zero();
      foreach (routing[port, entry]) begin
        routing[port][entry] = 0;
        routing_known[port][entry] = 1;
      end
      foreach (synapse[link, label]) begin
        synapse[link][label] = 0;
        synapse_known[link][label] = 1;
      end
    endfunction

    function void forget_address(logic [15:0] addr);
      target_t target;
      target = decode(addr);
      if (target.region == REGION_ROUTING)
        routing_known[target.index][target.entry] = 0;
      if (target.region == REGION_TRANSLATION) begin
        synapse_known[target.index][target.entry & ~1] = 0;
        synapse_known[target.index][target.entry | 1] = 0;
      end
    endfunction

    // A table write that ended with OKAY.
    function void write(logic [15:0] addr, logic [2:0] size, logic [31:0] wdata);
      target_t target;
      int label;
      target = decode(addr);
      if (target.region == REGION_ROUTING && size == 3'd2) begin
        routing[target.index][target.entry] = wdata[15:0];
        routing_known[target.index][target.entry] = 1;
      end
      if (target.region == REGION_TRANSLATION && size == 3'd2) begin
        label = target.entry & ~1;
        synapse[target.index][label] = wdata[15:0];
        synapse[target.index][label + 1] = wdata[31:16];
        synapse_known[target.index][label] = 1;
        synapse_known[target.index][label + 1] = 1;
      end
      if (target.region == REGION_TRANSLATION && size == 3'd1) begin
        label = target.entry;
        synapse[target.index][label] = addr[1] ? wdata[31:16] : wdata[15:0];
        synapse_known[target.index][label] = 1;
      end
    endfunction

    // Expected read data of a table address, with the lanes that are defined.
    function bit read_expect(logic [15:0] addr, logic [2:0] size, output logic [31:0] data, output logic [31:0] lanes);
      target_t target;
      int label;
      target = decode(addr);
      data = 0;
      lanes = 0;
      if (target.region == REGION_ROUTING) begin
        data = {16'd0, routing[target.index][target.entry]};
        lanes = 32'hFFFF_FFFF;
        return routing_known[target.index][target.entry];
      end
      if (target.region == REGION_TRANSLATION && size == 3'd2) begin
        label = target.entry & ~1;
        data = {synapse[target.index][label + 1], synapse[target.index][label]};
        lanes = 32'hFFFF_FFFF;
        return synapse_known[target.index][label] && synapse_known[target.index][label + 1];
      end
      if (target.region == REGION_TRANSLATION && size == 3'd1) begin
        label = target.entry;
        data = addr[1] ? {synapse[target.index][label], 16'd0} : {16'd0, synapse[target.index][label]};
        lanes = addr[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
        return synapse_known[target.index][label];
      end
      return 0;
    endfunction

    function bit route(int port, logic [10:0] label, output logic [3:0] mask);
      int entry;
      int lane;
      entry = int'(label[10:2]);
      lane = int'(label[1:0]);
      mask = routing[port][entry][4 * lane +: 4];
      return routing_known[port][entry];
    endfunction

    function bit translate(int link, logic [10:0] label, output logic [15:0] value);
      value = synapse[link][label];
      return synapse_known[link][label];
    endfunction
  endclass

  // READ-TO-CLEAR COUNTERS

  localparam longint UNBOUNDED = 64'h3FFF_FFFF_FFFF_FFFF;

  // Cycles from the end of an access's data phase back to the last cycle whose events it returns
  // (read) or discards (write).
  localparam int LINK_READ_LAG = 5;
  localparam int LINK_WRITE_LAG = 4;
  localparam int TOP_READ_LAG = 1;
  localparam int TOP_WRITE_LAG = 1;

  // One counter as the bench sees it. Every event is counted in one cycle of its window
  // (first to last, last UNBOUNDED while the bench cannot bound it). An access moves the boundary,
  // the last cycle whose events it returned or discarded, and the count of events up to the
  // boundary is known as a range, because a write returns nothing.
  class event_counter;
    string name;
    int read_lag;
    int write_lag;
    longint first[$];
    longint last[$];
    int settled;             // events counted by the boundary, taken off the lists
    longint boundary;
    longint low;
    longint high;
    longint returned;        // sum of all reads since reset
    int reads;
    int writes;

    function new(string counter_name, int read_back, int write_back);
      name = counter_name;
      read_lag = read_back;
      write_lag = write_back;
      clear(0);
    endfunction

    function void clear(longint at);
      first.delete();
      last.delete();
      settled = 0;
      boundary = at - 1;
      low = 0;
      high = 0;
      returned = 0;
      reads = 0;
      writes = 0;
    endfunction

    function void add(longint from, longint to = UNBOUNDED);
      first.push_back(from);
      last.push_back(to);
    endfunction

    // Every event known so far has been counted by cycle at.
    function void settle(longint at);
      foreach (last[i])
        if (last[i] > at)
          last[i] = first[i] > at ? first[i] : at;
    endfunction

    function longint counted_low(longint at);
      longint count;
      count = settled;
      foreach (last[i])
        if (last[i] <= at)
          count++;
      return count;
    endfunction

    function longint counted_high(longint at);
      longint count;
      count = settled;
      foreach (first[i])
        if (first[i] <= at)
          count++;
      return count;
    endfunction

    // Events counted by cycle at that no access has returned or discarded, at the least.
    function longint owed(longint at);
      return counted_low(at) - high;
    endfunction

    function void prune();
      for (int i = last.size() - 1; i >= 0; i--)
        if (last[i] <= boundary) begin
          settled++;
          first.delete(i);
          last.delete(i);
        end
    endfunction

    // Empty string when a read whose data phase ended in cycle end_cycle may return value.
    function string read(logic [31:0] value, longint end_cycle);
      longint edge_cycle;
      longint new_low;
      longint new_high;
      longint least;
      longint most;
      string  problem;
      edge_cycle = end_cycle - read_lag;
      new_low = counted_low(edge_cycle);
      new_high = counted_high(edge_cycle);
      least = new_low - high < 0 ? 0 : new_low - high;
      most = new_high - low;
      problem = "";
      if (longint'(value) < least || longint'(value) > most)
        problem = least == most ? $sformatf("%s reads %0d, expected %0d", name, value, least)
                                : $sformatf("%s reads %0d, expected %0d to %0d", name, value, least, most);
      // After a wrong read the count is taken as the bench's own, so that each later read is judged
      // on its own events.
      if (problem == "") begin
        if (low + longint'(value) > new_low)
          new_low = low + longint'(value);
        if (high + longint'(value) < new_high)
          new_high = high + longint'(value);
      end
      boundary = edge_cycle;
      low = new_low;
      high = new_high;
      returned += longint'(value);
      reads++;
      prune();
      return problem;
    endfunction

    function void write(longint end_cycle);
      longint edge_cycle;
      longint new_low;
      longint new_high;
      edge_cycle = end_cycle - write_lag;
      new_low = counted_low(edge_cycle);
      new_high = counted_high(edge_cycle);
      boundary = edge_cycle;
      low = new_low > low ? new_low : low;
      high = new_high > low ? new_high : low;
      writes++;
      prune();
    endfunction
  endclass

  // LINK SCOREBOARD

  typedef struct {
    logic [31:0] word;
    logic [11:0] deadline;
    int port;
    longint seq;
    longint accepted;
    bit late;
    bit shown;
  } pending_t;

  // Events expected on one link, in the order they were accepted. The order
  // rule follows from the queue. A shown event X was chosen while every event
  // A known to be in the queue was either late or had a larger key, or an
  // equal key and a later insertion. A is known to be in the queue when an
  // event of A's port accepted after A has already been shown on this link,
  // because one port's events reach the queue in their order of acceptance.
  class link_board;
    int link;
    pending_t pending[$];
    longint shown_seq[4];
    int expected;
    int sent;
    int withdrawn;
    int late_sent;
    int compared;
    int compared_equal;
    logic [31:0] last_late_word;
    pending_t newly_late[$];   // the events that age() found late, for the drop counter

    function new(int link_index);
      link = link_index;
      clear();
    endfunction

    function void clear();
      pending.delete();
      foreach (shown_seq[port])
        shown_seq[port] = -1;
      expected = 0;
      sent = 0;
      withdrawn = 0;
      late_sent = 0;
      newly_late.delete();
      compared = 0;
      compared_equal = 0;
    endfunction

    function void add(logic [31:0] word, int port, longint seq, longint accepted);
      pending_t item;
      item.word = word;
      item.deadline = word[31:20];
      item.port = port;
      item.seq = seq;
      item.accepted = accepted;
      item.late = 0;
      item.shown = 0;
      pending.push_back(item);
      expected++;
    endfunction

    // Lateness of every waiting event in the cycle that ends now. An event
    // accepted in this cycle is judged from the next cycle on.
    function int age(logic [11:0] now, longint cycle);
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].late && pending[i].accepted < cycle && is_late(pending[i].deadline, now)) begin
          pending[i].late = 1;
          count++;
          last_late_word = pending[i].word;
          newly_late.push_back(pending[i]);
        end
      return count;
    endfunction

    function int find_shown();
      foreach (pending[i])
        if (pending[i].shown)
          return i;
      return -1;
    endfunction

    // Index of the on-time event that a newly shown word stands for, -1 when
    // only late events match, -2 when nothing matches.
    function int match(logic [31:0] word);
      int late_match;
      late_match = -2;
      foreach (pending[i]) begin
        if (pending[i].word == word && !pending[i].shown) begin
          if (!pending[i].late)
            return i;
          late_match = -1;
        end
      end
      return late_match;
    endfunction

    // Empty string when showing pending[index] in this cycle keeps the order.
    function string order_error(int index, logic [11:0] now);
      pending_t chosen;
      logic [11:0] chosen_key;
      logic [11:0] other_key;
      bit known;
      chosen = pending[index];
      chosen_key = event_key(chosen.deadline, now);
      foreach (pending[i]) begin
        if (i == index || pending[i].late || pending[i].shown)
          continue;
        known = (pending[i].port == chosen.port && pending[i].seq < chosen.seq) ||
                (pending[i].seq < shown_seq[pending[i].port]);
        if (!known)
          continue;
        other_key = event_key(pending[i].deadline, now);
        compared++;
        if (other_key == chosen_key)
          compared_equal++;
        if (other_key < chosen_key ||
            (other_key == chosen_key && pending[i].port == chosen.port && pending[i].seq < chosen.seq))
          return $sformatf("%08h (port %0d, key %0d) sent before %08h (port %0d, key %0d)",
                           chosen.word, chosen.port, chosen_key, pending[i].word, pending[i].port, other_key);
      end
      return "";
    endfunction

    function void show(int index);
      pending[index].shown = 1;
      if (pending[index].seq > shown_seq[pending[index].port])
        shown_seq[pending[index].port] = pending[index].seq;
    endfunction

    function void remove(int index);
      pending.delete(index);
    endfunction

    // On-time events that must have been in the queue at a given cycle,
    // by the same rule as order_error.
    function int known_queued(longint at);
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].late && !pending[i].shown && pending[i].seq < shown_seq[pending[i].port] &&
            pending[i].accepted < at)
          count++;
      return count;
    endfunction

    function int on_time_count();
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].late)
          count++;
      return count;
    endfunction
  endclass

endpackage
