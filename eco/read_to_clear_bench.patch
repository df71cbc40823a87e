Release 1.2 testbench: LATE_DROPS, SENT and UNROUTED[N] clear on a read as well as a write, the run counters, and the queue's order assertion.

diff --git a/model/barito_model.sv b/model/barito_model.sv
index 905ead2..83da2f0 100644
--- a/model/barito_model.sv
+++ b/model/barito_model.sv
@@ -3,6 +3,7 @@ package barito_model;
   // EVENT FIELDS AND LATENESS
 
   localparam int LATENCY_CYCLES = 10;
+  localparam int INSERT_CYCLE = 8;   // sorted insert, counted from the input transfer
   localparam int AHB_MAX_CYCLES = 16;
   localparam int BIST_OPS_PER_PASS = 5 * 512;
 
@@ -303,6 +304,147 @@ package barito_model;
     endfunction
   endclass
 
+  // READ-TO-CLEAR COUNTERS
+
+  localparam longint UNBOUNDED = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  // Cycles from the end of an access's data phase back to the last cycle whose events it returns
+  // (read) or discards (write).
+  localparam int LINK_READ_LAG = 5;
+  localparam int LINK_WRITE_LAG = 4;
+  localparam int TOP_READ_LAG = 1;
+  localparam int TOP_WRITE_LAG = 1;
+
+  // One counter as the bench sees it. Every event is counted in one cycle of its window
+  // (first to last, last UNBOUNDED while the bench cannot bound it). An access moves the boundary,
+  // the last cycle whose events it returned or discarded, and the count of events up to the
+  // boundary is known as a range, because a write returns nothing.
+  class event_counter;
+    string name;
+    int read_lag;
+    int write_lag;
+    longint first[$];
+    longint last[$];
+    int settled;             // events counted by the boundary, taken off the lists
+    longint boundary;
+    longint low;
+    longint high;
+    longint returned;        // sum of all reads since reset
+    int reads;
+    int writes;
+
+    function new(string counter_name, int read_back, int write_back);
+      name = counter_name;
+      read_lag = read_back;
+      write_lag = write_back;
+      clear(0);
+    endfunction
+
+    function void clear(longint at);
+      first.delete();
+      last.delete();
+      settled = 0;
+      boundary = at - 1;
+      low = 0;
+      high = 0;
+      returned = 0;
+      reads = 0;
+      writes = 0;
+    endfunction
+
+    function void add(longint from, longint to = UNBOUNDED);
+      first.push_back(from);
+      last.push_back(to);
+    endfunction
+
+    // Every event known so far has been counted by cycle at.
+    function void settle(longint at);
+      foreach (last[i])
+        if (last[i] > at)
+          last[i] = first[i] > at ? first[i] : at;
+    endfunction
+
+    function longint counted_low(longint at);
+      longint count;
+      count = settled;
+      foreach (last[i])
+        if (last[i] <= at)
+          count++;
+      return count;
+    endfunction
+
+    function longint counted_high(longint at);
+      longint count;
+      count = settled;
+      foreach (first[i])
+        if (first[i] <= at)
+          count++;
+      return count;
+    endfunction
+
+    // Events counted by cycle at that no access has returned or discarded, at the least.
+    function longint owed(longint at);
+      return counted_low(at) - high;
+    endfunction
+
+    function void prune();
+      for (int i = last.size() - 1; i >= 0; i--)
+        if (last[i] <= boundary) begin
+          settled++;
+          first.delete(i);
+          last.delete(i);
+        end
+    endfunction
+
+    // Empty string when a read whose data phase ended in cycle end_cycle may return value.
+    function string read(logic [31:0] value, longint end_cycle);
+      longint edge_cycle;
+      longint new_low;
+      longint new_high;
+      longint least;
+      longint most;
+      string  problem;
+      edge_cycle = end_cycle - read_lag;
+      new_low = counted_low(edge_cycle);
+      new_high = counted_high(edge_cycle);
+      least = new_low - high < 0 ? 0 : new_low - high;
+      most = new_high - low;
+      problem = "";
+      if (longint'(value) < least || longint'(value) > most)
+        problem = least == most ? $sformatf("%s reads %0d, expected %0d", name, value, least)
+                                : $sformatf("%s reads %0d, expected %0d to %0d", name, value, least, most);
+      // After a wrong read the count is taken as the bench's own, so that each later read is judged
+      // on its own events.
+      if (problem == "") begin
+        if (low + longint'(value) > new_low)
+          new_low = low + longint'(value);
+        if (high + longint'(value) < new_high)
+          new_high = high + longint'(value);
+      end
+      boundary = edge_cycle;
+      low = new_low;
+      high = new_high;
+      returned += longint'(value);
+      reads++;
+      prune();
+      return problem;
+    endfunction
+
+    function void write(longint end_cycle);
+      longint edge_cycle;
+      longint new_low;
+      longint new_high;
+      edge_cycle = end_cycle - write_lag;
+      new_low = counted_low(edge_cycle);
+      new_high = counted_high(edge_cycle);
+      boundary = edge_cycle;
+      low = new_low > low ? new_low : low;
+      high = new_high > low ? new_high : low;
+      writes++;
+      prune();
+    endfunction
+  endclass
+
   // LINK SCOREBOARD
 
   typedef struct {
@@ -332,6 +474,7 @@ package barito_model;
     int compared;
     int compared_equal;
     logic [31:0] last_late_word;
+    pending_t newly_late[$];   // the events that age() found late, for the drop counter
 
     function new(int link_index);
       link = link_index;
@@ -346,6 +489,7 @@ package barito_model;
       sent = 0;
       withdrawn = 0;
       late_sent = 0;
+      newly_late.delete();
       compared = 0;
       compared_equal = 0;
     endfunction
@@ -366,15 +510,16 @@ package barito_model;
     // Lateness of every waiting event in the cycle that ends now. An event
     // accepted in this cycle is judged from the next cycle on.
     function int age(logic [11:0] now, longint cycle);
-      int newly_late;
-      newly_late = 0;
+      int count;
+      count = 0;
       foreach (pending[i])
         if (!pending[i].late && pending[i].accepted < cycle && is_late(pending[i].deadline, now)) begin
           pending[i].late = 1;
-          newly_late++;
+          count++;
           last_late_word = pending[i].word;
+          newly_late.push_back(pending[i]);
         end
-      return newly_late;
+      return count;
     endfunction
 
     function int find_shown();
diff --git a/tb/barito_er_tb.sv b/tb/barito_er_tb.sv
index 1bb0a5f..cc206e6 100644
--- a/tb/barito_er_tb.sv
+++ b/tb/barito_er_tb.sv
@@ -169,9 +169,6 @@ module barito_er_tb;
 
   longint     port_seq [4];
   int         unrouted [4];
-  int         unrouted_base [4];
-  int         late_base [4];
-  int         sent_base [4];
   int         accepted_count [4];
   longint     last_accept [4];
 
@@ -197,6 +194,19 @@ module barito_er_tb;
   bit         manual_ready [4];   // applied one edge later in READY_MANUAL
   int         ready_percent = 100;
 
+  // COUNTERS
+
+  event_counter late_counter [4];
+  event_counter sent_counter [4];
+  event_counter unrouted_counter [4];
+  bit           unrouted_exact [4];   // the port is known not to stall
+  bit           insert_exact [4];     // the link inserts without contention
+  longint       accept_log [4][$];
+  longint       time_unknown_last = -1;
+  longint       done_cycle = -1;      // the last cycle that the bench has judged
+  longint       transfer_log [4][$];
+  longint       withdraw_log [4][$];
+
   // INPUT DRIVERS
 
   typedef struct {
@@ -350,11 +360,11 @@ module barito_er_tb;
       boards[k].clear();
     for (int port = 0; port < 4; port++) begin
       unrouted[port] = 0;
-      unrouted_base[port] = 0;
-      late_base[port] = 0;
-      sent_base[port] = 0;
       held[port] = 0;
       after_transfer[port] = 0;
+      late_counter[port].clear(cycle);
+      sent_counter[port].clear(cycle);
+      unrouted_counter[port].clear(cycle);
     end
   endtask
 
@@ -366,13 +376,16 @@ module barito_er_tb;
       $display("trace %0d in%0d takes %08h now %0d", at, port, data, now_at(at));
     label = label_of(data);
     accepted_count[port]++;
+    accept_log[port].push_back(at);
     last_accept[port] = at;
     if (!shadow.route(port, label, mask)) begin
       fail($sformatf("bench sent label %0d on port %0d without a known route", label, port));
       return;
     end
-    if (mask == 4'd0)
+    if (mask == 4'd0) begin
       unrouted[port]++;
+      unrouted_counter[port].add(at + 3, unrouted_exact[port] ? at + 3 : UNBOUNDED);
+    end
     for (int link = 0; link < 4; link++) begin
       if (mask[link]) begin
         if (!shadow.translate(link, label, synapse))
@@ -383,6 +396,41 @@ module barito_er_tb;
     port_seq[port]++;
   endfunction
 
+  // COUNTED EVENTS
+
+  // A late event is dropped at its insertion, in cycle INSERT_CYCLE after its input transfer at the
+  // earliest, or later at the head of the queue. A held link event is counted at its withdrawal
+  // instead. An event that the output register takes in the cycle before it turns late is withdrawn
+  // without being shown, so the window opens one cycle before the bench sees the event late.
+  function automatic void count_late_events(int link, longint at);
+    pending_t item;
+    longint   from;
+    while (boards[link].newly_late.size() > 0) begin
+      item = boards[link].newly_late.pop_front();
+      if (item.shown)
+        continue;
+      from = item.accepted + INSERT_CYCLE;
+      if (at > time_unknown_last + 1 && at - 1 > from)
+        from = at - 1;
+      if (insert_exact[link] && at == item.accepted + 1)
+        late_counter[link].add(from, from);
+      else
+        late_counter[link].add(from);
+    end
+  endfunction
+
+  function automatic event_counter counter_at(logic [15:0] addr);
+    target_t target;
+    target = decode(addr);
+    if (target.region == REGION_LINK_REG && target.offset == LINK_LATE_DROPS)
+      return late_counter[target.index];
+    if (target.region == REGION_LINK_REG && target.offset == LINK_SENT)
+      return sent_counter[target.index];
+    if (target.region == REGION_TOP_REG && target.offset >= TOP_UNROUTED && target.offset < TOP_UNROUTED + 16)
+      return unrouted_counter[(target.offset - TOP_UNROUTED) / 4];
+    return null;
+  endfunction
+
   // LINK MONITOR
 
   // A held event must stay put until it is sent or goes late, and then be
@@ -420,6 +468,8 @@ module barito_er_tb;
       end else if (index >= 0) begin
         if (!boards[link].pending[index].late)
           fail($sformatf("link%0d withdrew %08h while it was on time", link, boards[link].pending[index].word));
+        late_counter[link].add(at - 1, at);
+        withdraw_log[link].push_back(at);
         boards[link].withdrawn++;
         boards[link].remove(index);
       end
@@ -463,6 +513,10 @@ module barito_er_tb;
         end
       end
     end
+    if (transfer) begin
+      sent_counter[link].add(at, at);
+      transfer_log[link].push_back(at);
+    end
     if (transfer && at >= window_from && at <= window_to) begin
       if (window_count[link] > 0 && int'(at - window_last[link]) > window_max_gap[link])
         window_max_gap[link] = int'(at - window_last[link]);
@@ -725,9 +779,11 @@ module barito_er_tb;
   endfunction
 
   function automatic void check_read(ahb_item_t item);
-    target_t     target;
-    logic [31:0] expected;
-    logic [31:0] lanes;
+    target_t      target;
+    logic [31:0]  expected;
+    logic [31:0]  lanes;
+    event_counter counter;
+    string        problem;
     target = decode(item.addr);
     if (target.region == REGION_ROUTING || target.region == REGION_TRANSLATION) begin
       if (shadow.read_expect(item.addr, item.size, expected, lanes) && (item.rdata & lanes) !== (expected & lanes))
@@ -736,6 +792,13 @@ module barito_er_tb;
     end
     if ($isunknown(item.rdata))
       fail($sformatf("register read at %04h gives %08h", item.addr, item.rdata));
+    counter = counter_at(item.addr);
+    if (counter != null) begin
+      problem = counter.read(item.rdata, item.end_cycle);
+      if (problem != "")
+        fail($sformatf("%s (data phase ended in cycle %0d)", problem, item.end_cycle));
+      return;
+    end
     if (target.region != REGION_TOP_REG)
       return;
     case (target.offset)
@@ -761,21 +824,15 @@ module barito_er_tb;
   endfunction
 
   function automatic void apply_write(ahb_item_t item);
-    target_t target;
-    int      index;
+    target_t      target;
+    event_counter counter;
     target = decode(item.addr);
+    counter = counter_at(item.addr);
+    if (counter != null)
+      counter.write(item.end_cycle);
     case (target.region)
       REGION_ROUTING, REGION_TRANSLATION:
         shadow.write(item.addr, item.size, item.wdata);
-      REGION_LINK_REG: begin
-        index = target.index;
-        if (boards[index].on_time_count() > 0)
-          fail($sformatf("bench cleared a counter of link %0d with events in flight", index));
-        if (target.offset == LINK_LATE_DROPS)
-          late_base[index] = boards[index].expected - boards[index].sent;
-        if (target.offset == LINK_SENT)
-          sent_base[index] = boards[index].sent;
-      end
       REGION_TOP_REG: begin
         if (target.offset == TOP_PORT_ENABLE) begin
           port_enable_shadow = item.wdata[3:0];
@@ -789,8 +846,6 @@ module barito_er_tb;
         end
         if (target.offset == TOP_BIST_CTRL && item.wdata[0] && !bist_busy)
           note_bist_request(item.end_cycle);
-        if (target.offset >= TOP_UNROUTED && target.offset < TOP_UNROUTED + 16)
-          unrouted_base[(target.offset - TOP_UNROUTED) / 4] = unrouted[(target.offset - TOP_UNROUTED) / 4];
       end
       default: ;
     endcase
@@ -907,6 +962,10 @@ module barito_er_tb;
       foreach (boards[k])
         if (boards[k].age(now_at(at), at) > 0 && trace)
           $display("trace %0d link%0d late %08h", at, k, boards[k].last_late_word);
+    if (!time_known)
+      time_unknown_last = at;
+    foreach (boards[k])
+      count_late_events(k, at);
     watch_pins(at);
     for (int link = 0; link < 4; link++)
       watch_link(link, at);
@@ -915,6 +974,7 @@ module barito_er_tb;
     drive_inputs();
     drive_links();
     step_time(at);
+    done_cycle = at;
     if (at > watchdog_limit) begin
       fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
       $display("BENCH FAIL");
@@ -1063,6 +1123,11 @@ module barito_er_tb;
   // Waits until every accepted event has left or gone late, then until the
   // queues are empty, and compares the counters with the bench's.
   task automatic drain_and_check(int limit = 3000);
+    drain(limit);
+    check_counters();
+  endtask
+
+  task automatic drain(int limit = 3000);
     longint      give_up;
     logic [31:0] level;
     bit          empty;
@@ -1090,19 +1155,31 @@ module barito_er_tb;
     end
     if (!empty)
       fail("a queue does not drain");
-    check_counters();
   endtask
 
+  // Once the fabric has drained every event has been counted, so each read must return exactly the
+  // events since the last access to its counter. The read data is judged by check_read.
   task automatic check_counters();
+    logic [31:0] value;
+    for (int k = 0; k < 4; k++) begin
+      late_counter[k].settle(done_cycle);
+      sent_counter[k].settle(done_cycle);
+      unrouted_counter[k].settle(done_cycle);
+    end
     for (int link = 0; link < 4; link++) begin
-      expect_word(link_reg_address(link, LINK_LATE_DROPS),
-                  32'(boards[link].expected - boards[link].sent - late_base[link]), $sformatf("LATE_DROPS[%0d]", link));
-      expect_word(link_reg_address(link, LINK_SENT), 32'(boards[link].sent - sent_base[link]),
-                  $sformatf("SENT[%0d]", link));
+      read_counter(link_reg_address(link, LINK_LATE_DROPS), value);
+      read_counter(link_reg_address(link, LINK_SENT), value);
     end
     for (int port = 0; port < 4; port++)
-      expect_word(top_reg_address(TOP_UNROUTED + 4 * port), 32'(unrouted[port] - unrouted_base[port]),
-                  $sformatf("UNROUTED[%0d]", port));
+      read_counter(top_reg_address(TOP_UNROUTED + 4 * port), value);
+  endtask
+
+  task automatic read_counter(logic [15:0] addr, output logic [31:0] value);
+    ahb_item_t item;
+    ahb_wait(ahb_post(0, addr), item);
+    value = item.rdata;
+    if (item.error)
+      fail($sformatf("counter read at %04h got ERROR", addr));
   endtask
 
   // Reads QUEUE_LEVEL of a stalled link until its queue is full. The level
@@ -1240,6 +1317,13 @@ module barito_er_tb;
     shadow = new();
     foreach (boards[k])
       boards[k] = new(k);
+    for (int k = 0; k < 4; k++) begin
+      late_counter[k] = new($sformatf("LATE_DROPS[%0d]", k), LINK_READ_LAG, LINK_WRITE_LAG);
+      sent_counter[k] = new($sformatf("SENT[%0d]", k), LINK_READ_LAG, LINK_WRITE_LAG);
+      unrouted_counter[k] = new($sformatf("UNROUTED[%0d]", k), TOP_READ_LAG, TOP_WRITE_LAG);
+      unrouted_exact[k] = 0;
+      insert_exact[k] = 0;
+    end
     for (int port = 0; port < 4; port++) begin
       in_data[port] = 32'd0;
       port_seq[port] = 0;
@@ -1283,6 +1367,7 @@ module barito_er_tb;
       "starve": run_starve();
       "timesync": run_timesync();
       "table": run_table();
+      "counters": run_counters();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/barito_er_tests.svh b/tb/barito_er_tests.svh
index 4872455..92efd19 100644
--- a/tb/barito_er_tests.svh
+++ b/tb/barito_er_tests.svh
@@ -1025,8 +1025,36 @@
     wait_cycles(100);
   endtask
 
+  function automatic logic [15:0] counter_address(int number);
+    if (number < 4)
+      return link_reg_address(number, LINK_LATE_DROPS);
+    if (number < 8)
+      return link_reg_address(number - 4, LINK_SENT);
+    return top_reg_address(TOP_UNROUTED + 4 * (number - 8));
+  endfunction
+
+  function automatic event_counter counter_object(int number);
+    return counter_at(counter_address(number));
+  endfunction
+
+  // One late and one on-time event for every link and an unrouted event on
+  // every port, drained, so that every counter owes at least one event.
+  task automatic count_one_of_each();
+    for (int link = 0; link < 4; link++) begin
+      send(link, event_at(link, index_for(link, 4'b0001 << link), -400, 1));
+      send(link, event_at(link, index_for(link, 4'b0001 << link), 300, 1));
+      send(link, event_at(link, 15, 300, 2));
+    end
+    drain();
+    for (int number = 0; number < 12; number++) begin
+      counter_object(number).settle(done_cycle);
+      if (counter_object(number).owed(done_cycle) < 1)
+        fail($sformatf("%s owes no event before the clearing write", counter_object(number).name));
+    end
+  endtask
+
   task automatic run_table();
-    watchdog_limit = 8000;
+    watchdog_limit = 12000;
     start_up();
     check_reset_values();
     check_preset_register();
@@ -1043,24 +1071,365 @@
     check_stream_stalls();
     drain_and_check();
 
-    // each clearing write clears its own counter only
-    for (int link = 0; link < 4; link++) begin
-      send(link, event_at(link, index_for(link, 4'b0001 << link), -400, 1));
-      send(link, event_at(link, index_for(link, 4'b0001 << link), 300, 1));
-    end
-    drain_and_check();
-    for (int link = 0; link < 4; link++)
-      if (boards[link].sent == sent_base[link] || boards[link].expected - boards[link].sent == late_base[link])
-        fail($sformatf("link%0d has a counter at zero before the clearing writes", link));
-    for (int link = 0; link < 4; link++) begin
-      write_word(link_reg_address(link, LINK_LATE_DROPS), 32'hFFFF_FFFF);
+    // Each clearing write clears its own counter only. Every counter holds
+    // events before each write, since a read clears as well.
+    for (int target = 0; target < 12; target++) begin
+      count_one_of_each();
+      write_word(counter_address(target), 32'hFFFF_FFFF - 32'(target));
       check_counters();
     end
-    for (int link = 0; link < 4; link++) begin
-      write_word(link_reg_address(link, LINK_SENT), 32'd5);
-      check_counters();
+  endtask
+
+  // READ-TO-CLEAR COUNTERS
+
+  localparam int KIND_SENT = 0;
+  localparam int KIND_DROPS = 1;
+  localparam int KIND_UNROUTED = 2;
+
+  typedef struct {
+    longint      at;
+    int          what;   // 0 post the accesses, 1 ready high, 2 ready low, 3 send
+    logic [31:0] data;
+  } step_t;
+
+  task automatic after_cycle(longint at);
+    while (done_cycle < at)
+      @(cycle_done);
+  endtask
+
+  // Posts accesses that must follow each other as consecutive transfers.
+  task automatic access_run(bit writes[$], logic [15:0] addrs[$], output ahb_item_t items[$]);
+    int        ids[$];
+    ahb_item_t item;
+    foreach (addrs[i])
+      ids.push_back(ahb_post(writes[i], addrs[i], random32()));
+    items.delete();
+    foreach (ids[i]) begin
+      ahb_wait(ids[i], item);
+      if (item.error)
+        fail($sformatf("%s at %04h got ERROR", item.write ? "write" : "read", item.addr));
+      if (i > 0 && item.addr_cycle != items[i - 1].end_cycle)
+        fail($sformatf("access at %04h taken in cycle %0d, not in cycle %0d in which the one before ended",
+                       item.addr, item.addr_cycle, items[i - 1].end_cycle));
+      items.push_back(item);
     end
-    for (int port = 0; port < 4; port++)
-      write_word(top_reg_address(TOP_UNROUTED + 4 * port), 32'd1);
-    check_counters();
+  endtask
+
+  function automatic int access_cycles(logic [15:0] addr);
+    return decode(addr).region == REGION_LINK_REG ? 6 : 2;
+  endfunction
+
+  // Reads and, with write_percent, clearing writes of random counters while
+  // traffic runs: runs of back-to-back reads of one counter, a read and a
+  // write of one counter in consecutive transfers, and reads of several
+  // counters or of QUEUE_LEVEL in between.
+  task automatic access_counters(int cycles, int write_percent);
+    longint      stop_at;
+    bit          writes[$];
+    logic [15:0] addrs[$];
+    ahb_item_t   items[$];
+    int          number;
+    stop_at = done_cycle + cycles;
+    while (done_cycle < stop_at) begin
+      writes.delete();
+      addrs.delete();
+      number = random_range(0, 11);
+      case (random_range(0, 3))
+        0: begin
+          for (int i = random_range(2, 4); i > 0; i--) begin
+            writes.push_back(chance(write_percent));
+            addrs.push_back(counter_address(number));
+          end
+        end
+        1: begin
+          for (int i = 0; i < 3; i++) begin
+            writes.push_back(chance(write_percent));
+            addrs.push_back(counter_address(random_range(0, 11)));
+          end
+        end
+        2: begin
+          writes.push_back(0);
+          addrs.push_back(link_reg_address(number % 4, LINK_QUEUE_LEVEL));
+          writes.push_back(chance(write_percent));
+          addrs.push_back(link_reg_address(number % 4, number < 6 ? LINK_SENT : LINK_LATE_DROPS));
+        end
+        default: begin
+          writes.push_back(chance(write_percent));
+          addrs.push_back(counter_address(number));
+        end
+      endcase
+      access_run(writes, addrs, items);
+      wait_cycles(random_range(0, 8));
+    end
+  endtask
+
+  // With no write since reset, the reads of each counter add up to the
+  // bench's own count of its events.
+  task automatic check_read_sums();
+    for (int k = 0; k < 4; k++) begin
+      if (sent_counter[k].writes + late_counter[k].writes + unrouted_counter[k].writes != 0)
+        fail("a counter was written before its reads were summed");
+      if (sent_counter[k].returned != boards[k].sent)
+        fail($sformatf("reads of SENT[%0d] add up to %0d, the link sent %0d", k, sent_counter[k].returned, boards[k].sent));
+      if (late_counter[k].returned != boards[k].expected - boards[k].sent)
+        fail($sformatf("reads of LATE_DROPS[%0d] add up to %0d, the link dropped %0d", k, late_counter[k].returned,
+                       boards[k].expected - boards[k].sent));
+      if (unrouted_counter[k].returned != unrouted[k])
+        fail($sformatf("reads of UNROUTED[%0d] add up to %0d, the port dropped %0d", k, unrouted_counter[k].returned,
+                       unrouted[k]));
+      if (boards[k].sent == 0 || boards[k].expected == boards[k].sent || unrouted[k] == 0)
+        fail($sformatf("link or port %0d counted no event of some kind", k));
+      $display("counters: link%0d %0d sent and %0d dropped in %0d and %0d reads, port %0d %0d unrouted in %0d reads",
+               k, boards[k].sent, boards[k].expected - boards[k].sent, sent_counter[k].reads, late_counter[k].reads,
+               k, unrouted[k], unrouted_counter[k].reads);
+    end
+  endtask
+
+  // Link 0 holds an event while twenty entries of an earlier deadline turn
+  // late in its queue, and late events arrive at its insertion every cycle.
+  // The held event turns late while the late entries leave the head one a
+  // cycle, so the link counts an insertion drop, a head drop and the
+  // withdrawal in one cycle. LATE_DROPS[0] is read back to back throughout.
+  task automatic three_drops_in_a_cycle();
+    logic [11:0] held_deadline;
+    logic [11:0] queued_deadline;
+    longint      late_cycle;
+    longint      withdraw_cycle;
+    bit          writes[$];
+    logic [15:0] addrs[$];
+    ahb_item_t   items[$];
+    int          withdrawn_before;
+    set_ready(READY_LOW, 4'b0001);
+    wait_cycles(4);
+    held_deadline = now_next() + 12'd220;
+    send(0, make_event(held_deadline, label_at(index_for(0, 4'b0001)), 2'd1, 2'd0));
+    wait_cycles(30);
+    if (link_valid[0] !== 1'b1)
+      fail("link0 does not hold its event");
+    queued_deadline = held_deadline - 12'd10;
+    for (int i = 0; i < 20; i++)
+      send(i % 4, make_event(queued_deadline, label_at(index_for(i % 4, 4'b0001)), 2'd1, 2'(i % 4), 5'(i)));
+    late_cycle = late_from(queued_deadline);
+    withdraw_cycle = late_from(held_deadline);
+    withdrawn_before = boards[0].withdrawn;
+    after_cycle(late_cycle - 30);
+    for (int port = 0; port < 4; port++) begin
+      generator[port] = traffic(0, 16);
+      generator[port].label_index = index_for(port, 4'b0001);
+      generator[port].late_percent = 100;
+    end
+    for (int i = 0; i < 4; i++) begin
+      writes.push_back(0);
+      addrs.push_back(link_reg_address(0, LINK_LATE_DROPS));
+    end
+    while (done_cycle < late_cycle + 40)
+      access_run(writes, addrs, items);
+    stop_traffic();
+    if (boards[0].withdrawn != withdrawn_before + 1 || withdraw_log[0].size() == 0 || withdraw_log[0][$] != withdraw_cycle)
+      fail($sformatf("link0 did not withdraw its held event in cycle %0d", withdraw_cycle));
+    set_ready(READY_HIGH);
+  endtask
+
+  // Counted events at given cycles around a run of consecutive accesses
+  // (R read, W write) to one counter. Offsets count from the end of the
+  // first access. first_read is what the read of the run returns and
+  // next_read what a later read returns. Transfers are timed by link_ready,
+  // insertion drops and unrouted events by their input transfer on an
+  // otherwise idle fabric.
+  task automatic boundary_case(int kind, int index, string pattern, int offsets[$], int first_read, int next_read);
+    logic [15:0] addr;
+    int          duration;
+    int          port;
+    int          link;
+    longint      post_at;
+    longint      first_end;
+    longint      targets[$];
+    step_t       steps[$];
+    step_t       step;
+    int          position;
+    int          ids[$];
+    ahb_item_t   finished;
+    ahb_item_t   items[$];
+    int          log_from;
+    longint      seen[$];
+    logic [31:0] value;
+    string       name;
+
+    link = index;
+    port = kind == KIND_UNROUTED ? index : (index + 1) % 4;
+    addr = kind == KIND_SENT ? link_reg_address(link, LINK_SENT) :
+           kind == KIND_DROPS ? link_reg_address(link, LINK_LATE_DROPS) : top_reg_address(TOP_UNROUTED + 4 * port);
+    name = $sformatf("%s %s at", counter_at(addr).name, pattern);
+    foreach (offsets[i])
+      name = $sformatf("%s %0d", name, offsets[i]);
+    duration = access_cycles(addr);
+
+    // events held at the link, and the counter cleared
+    set_ready(READY_MANUAL);
+    foreach (manual_ready[k])
+      manual_ready[k] = 0;
+    if (kind == KIND_SENT)
+      foreach (offsets[i])
+        send(port, event_at(port, index_for(port, 4'b0001 << link), 900 + i, 1));
+    wait_cycles(40);
+    if (kind == KIND_SENT && link_valid[link] !== 1'b1)
+      fail($sformatf("%s: link%0d holds no event", name, link));
+    read_counter(addr, value);
+    wait_cycles(12);
+    unrouted_exact[port] = kind == KIND_UNROUTED;
+    insert_exact[link] = kind == KIND_DROPS;
+
+    // the plan: an idle bus takes an access posted after cycle P in cycle P + 2
+    post_at = done_cycle + 14;
+    first_end = post_at + 2 + duration;
+    steps.delete();
+    step.at = post_at;
+    step.what = 0;
+    steps.push_back(step);
+    foreach (offsets[i]) begin
+      targets.push_back(first_end + offsets[i]);
+      case (kind)
+        KIND_SENT: begin
+          step.at = targets[i] - 2;
+          step.what = 1;
+          steps.push_back(step);
+          step.at = targets[i] - 1;
+          step.what = 2;
+          steps.push_back(step);
+        end
+        KIND_DROPS: begin
+          step.at = targets[i] - INSERT_CYCLE - 2;
+          step.what = 3;
+          steps.push_back(step);
+        end
+        default: begin
+          step.at = targets[i] - 3 - 2;
+          step.what = 3;
+          steps.push_back(step);
+        end
+      endcase
+    end
+    steps.sort() with (item.at);
+    log_from = kind == KIND_SENT ? transfer_log[link].size() : accept_log[port].size();
+
+    foreach (steps[i]) begin
+      if (steps[i].at < done_cycle || (i == 0 && steps[i].at == done_cycle))
+        fail($sformatf("%s: step planned for cycle %0d is already past", name, steps[i].at));
+      after_cycle(steps[i].at);
+      case (steps[i].what)
+        0: foreach (pattern[j])
+             ids.push_back(ahb_post(pattern.substr(j, j) == "W", addr, random32()));
+        1: manual_ready[link] = 1;
+        2: manual_ready[link] = 0;
+        default: send(port, kind == KIND_DROPS ? event_at(port, index_for(port, 4'b0001 << link), -400, 1)
+                                               : event_at(port, 15, 300, 1));
+      endcase
+    end
+    foreach (ids[i]) begin
+      ahb_wait(ids[i], finished);
+      items.push_back(finished);
+    end
+    wait_cycles(12);
+
+    // the plan was kept
+    if (items[0].addr_cycle != post_at + 2 || items[0].end_cycle != first_end)
+      fail($sformatf("%s: first access in cycles %0d to %0d, planned %0d to %0d", name, items[0].addr_cycle,
+                     items[0].end_cycle, post_at + 2, first_end));
+    foreach (items[i])
+      if (i > 0 && (items[i].addr_cycle != items[i - 1].end_cycle || items[i].end_cycle != items[i].addr_cycle + duration))
+        fail($sformatf("%s: access %0d in cycles %0d to %0d", name, i, items[i].addr_cycle, items[i].end_cycle));
+    seen.delete();
+    if (kind == KIND_SENT)
+      for (int i = log_from; i < transfer_log[link].size(); i++)
+        seen.push_back(transfer_log[link][i]);
+    else
+      for (int i = log_from; i < accept_log[port].size(); i++)
+        seen.push_back(accept_log[port][i] + (kind == KIND_DROPS ? INSERT_CYCLE : 3));
+    if (seen.size() != targets.size())
+      fail($sformatf("%s: %0d events counted, planned %0d", name, seen.size(), targets.size()));
+    else
+      foreach (seen[i])
+        if (seen[i] != targets[i])
+          fail($sformatf("%s: event %0d counted in cycle %0d, planned %0d", name, i, seen[i], targets[i]));
+
+    // outcomes
+    foreach (items[i])
+      if (!items[i].write && items[i].rdata != 32'(first_read))
+        fail($sformatf("%s: the read of the run returns %0d, expected %0d", name, items[i].rdata, first_read));
+    read_counter(addr, value);
+    if (value != 32'(next_read))
+      fail($sformatf("%s: the next read returns %0d, expected %0d", name, value, next_read));
+    unrouted_exact[port] = 0;
+    insert_exact[link] = 0;
+  endtask
+
+  // The boundaries of the counters' table, each side of each, for a read, a
+  // write, a read then a write and a write then a read.
+  task automatic check_boundaries();
+    for (int kind = KIND_SENT; kind <= KIND_DROPS; kind++) begin
+      boundary_case(kind, 0, "R", '{-5}, 1, 0);
+      boundary_case(kind, 1, "R", '{-4}, 0, 1);
+      boundary_case(kind, 2, "W", '{-4}, 0, 0);
+      boundary_case(kind, 3, "W", '{-3}, 0, 1);
+      boundary_case(kind, 0, "RW", '{-5, 2}, 1, 0);
+      boundary_case(kind, 1, "RW", '{-4, 3}, 0, 1);
+      boundary_case(kind, 2, "WR", '{-4, 1}, 1, 0);
+      boundary_case(kind, 3, "WR", '{-3, 2}, 1, 1);
+    end
+    boundary_case(KIND_UNROUTED, 0, "R", '{-1}, 1, 0);
+    boundary_case(KIND_UNROUTED, 1, "R", '{0}, 0, 1);
+    boundary_case(KIND_UNROUTED, 2, "W", '{-1}, 0, 0);
+    boundary_case(KIND_UNROUTED, 3, "W", '{0}, 0, 1);
+    boundary_case(KIND_UNROUTED, 0, "RW", '{-1, 0, 1}, 1, 0);
+    boundary_case(KIND_UNROUTED, 1, "RW", '{2}, 0, 1);
+    boundary_case(KIND_UNROUTED, 2, "WR", '{-1, 0, 1}, 2, 0);
+    boundary_case(KIND_UNROUTED, 3, "WR", '{2}, 0, 1);
+    set_ready(READY_HIGH);
+  endtask
+
+  task automatic run_counters();
+    real worst;
+    watchdog_limit = 14000;
+    start_up();
+    load_tables();
+    enable_ports(4'hF);
+    set_ready(READY_HIGH);
+
+    // reads in traffic that keeps every link at one event every two cycles
+    for (int port = 0; port < 4; port++) begin
+      generator[port] = traffic(0, 16);
+      generator[port].all_links_percent = 50;
+      generator[port].short_percent = 12;
+      generator[port].late_percent = 5;
+    end
+    wait_cycles(300);
+    window_from = cycle + 1;
+    access_counters(2000, 0);
+    window_to = cycle;
+    for (int link = 0; link < 4; link++)
+      if (window_max_gap[link] != 2)
+        fail($sformatf("link%0d had a gap of %0d cycles between transfers while its counters were read", link,
+                       window_max_gap[link]));
+    stop_traffic();
+    drain();
+    three_drops_in_a_cycle();
+    drain_and_check();
+    check_read_sums();
+
+    // the boundary cycles on a quiet fabric
+    check_boundaries();
+    drain_and_check();
+
+    // clearing writes and reads in traffic
+    for (int port = 0; port < 4; port++) begin
+      generator[port] = traffic(0, 16);
+      generator[port].all_links_percent = 30;
+      generator[port].short_percent = 10;
+      generator[port].late_percent = 5;
+    end
+    set_ready(READY_RANDOM);
+    ready_percent = 80;
+    access_counters(1500, 40);
+    stop_traffic();
+    drain_and_check();
   endtask
diff --git a/tb/barito_queue_check.sv b/tb/barito_queue_check.sv
new file mode 100644
index 0000000..d67ce26
--- /dev/null
+++ b/tb/barito_queue_check.sv
@@ -0,0 +1,39 @@
+// The late entries of a link queue form one run at its head, entry 0.
+module barito_queue_check #(
+  parameter QUEUE_DEPTH = 43
+) (
+  input                   clk,
+  input                   rst_n,
+  input [QUEUE_DEPTH-1:0] valid,
+  input [QUEUE_DEPTH-1:0] late
+);
+
+  wire [QUEUE_DEPTH-1:0] late_entries = valid & late;
+
+  // A run from entry 0 is a mask of low ones, which adding one clears.
+  always @(posedge clk)
+    if (rst_n && (late_entries & (late_entries + 1'b1)) != 0)
+      $error("late entries %b leave an on-time or empty entry ahead of a late one", late_entries);
+
+endmodule
+
+// Marks the cycles in which a link counts three late drops.
+module barito_drop_watch (
+  input clk,
+  input rst_n,
+  input insert_dropped,
+  input head_dropped,
+  input withdraw
+);
+
+  always @(posedge clk)
+    if (rst_n && insert_dropped && head_dropped && withdraw)
+      $display("drop watch: %m counts three late drops in one cycle");
+
+endmodule
+
+bind barito_link_queue barito_queue_check #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_order_check (
+  .clk(clk), .rst_n(rst_n), .valid(valid), .late(late));
+
+bind barito_link_cfg barito_drop_watch u_drop_watch (
+  .clk(clk), .rst_n(rst_n), .insert_dropped(insert_dropped), .head_dropped(head_dropped), .withdraw(withdraw));
