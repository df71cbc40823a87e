`timescale 1ns/1ps

module barito_er_tb;
  import barito_model::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int QUEUE_DEPTH = 43;   // entries in each link's queue

  // Behind a stalled link every input port holds eight events for it: two
  // in its input buffer, one each in the capture, hold and launch registers
  // and three in its receive buffer. The link output register holds one.
  localparam int STALLED_LINK_EVENTS = QUEUE_DEPTH + 1 + 4 * 8;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;
  localparam int READY_DIRECT = 4;   // link_ready set by a case of barito_er_cases.svh

  // CLOCK AND CYCLE COUNT

  real    period_ns = 8.68;
  reg     clk = 1'b0;
  longint cycle = 0;      // index of the cycle that ends at the next edge
  event   cycle_done;     // the bench has judged the cycle that just ended

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST

  reg         rst_n = 1'b0;
  reg  [3:0]  in_valid = 4'd0;
  reg  [31:0] in_data [4];
  wire [3:0]  in_ready;
  wire [3:0]  link_valid;
  wire [31:0] link_data [4];
  reg  [3:0]  link_ready = 4'd0;
  reg         ahb_hsel = 1'b0;
  reg  [15:0] ahb_haddr = 16'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  reg         time_sync = 1'b0;
  reg         bist_start = 1'b0;
  reg         test_mode = 1'b0;
  wire        bist_done;
  wire        bist_fail;
  wire [9:0]  scan_out;

  barito_er dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]),
    .in0_data(in_data[0]),
    .in0_ready(in_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_data(in_data[1]),
    .in1_ready(in_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_data(in_data[2]),
    .in2_ready(in_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_data(in_data[3]),
    .in3_ready(in_ready[3]),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_ready(link_ready[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_ready(link_ready[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_ready(link_ready[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_ready(link_ready[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .time_sync(time_sync),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // The fabric's reset for the SRAM models, which tell a reset from the BIST controller's exit by it.
  barito_sram_reset_view sram_reset_view (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode)
  );

  // AHB BUS WITH A SECOND SLAVE

  // The fabric's ahb_hready comes from the slave that owns the data phase,
  // so a reset of the fabric alone can be tried while the bus goes on.
  reg         second_hsel = 1'b1;
  wire        second_hreadyout;
  wire [31:0] second_hrdata;
  wire        second_hresp;
  reg         data_owner_fabric = 1'b0;

  ahb_bench_slave u_second (
    .clk(clk),
    .hsel(second_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hready(ahb_hready),
    .hreadyout(second_hreadyout),
    .hrdata(second_hrdata),
    .hresp(second_hresp)
  );

  assign ahb_hready = data_owner_fabric ? ahb_hreadyout : second_hreadyout;
  wire        bus_hresp = data_owner_fabric ? ahb_hresp : second_hresp;
  wire [31:0] bus_hrdata = data_owner_fabric ? ahb_hrdata : second_hrdata;

  always @(posedge clk)
    if (ahb_hready)
      data_owner_fabric <= ahb_hsel;

  // BENCH STATE

  string      test_name = "workload";
  int         errors = 0;
  longint     watchdog_limit = 20000;
  bit [31:0]  random_state = 32'h1234_5678;

  time_base   wafer_time;
  tables      shadow;
  link_board  boards[4];

  logic [11:0] now_history [256];
  int          error_history [256];
  bit          known_history [256];
  bit          time_known = 1'b1;

  logic [11:0] preset_shadow = 12'd0;
  logic [15:0] time_div_shadow = 16'd0;

  // In func and bist the fabric enters reset after the fourth edge at which rst_n is low, and in
  // test_mode at once. The first cycle after release still shows the reset values of the outputs.
  longint     reset_from = 0;          // first cycle in reset
  longint     reset_checked_from = 4;  // outputs at power-up are judged once reset has acted
  longint     release_cycle = NEVER;   // first cycle after release
  bit         release_hready = 1'b1;   // ahb_hready in that cycle

  logic [3:0] port_enable_shadow = 4'd0;
  longint     port_enable_cycle = 0;

  bit         bist_busy = 1'b0;
  longint     bist_start_at = -100;
  longint     bist_end_at = -100;
  longint     bist_request_cycle = -1;
  longint     bist_done_cycle = -1;
  bit         last_bist_done = 1'b0;

  longint     port_seq [4];
  int         unrouted [4];
  int         accepted_count [4];
  longint     last_accept [4];

  bit         held [4];
  bit         after_transfer [4];
  logic [31:0] held_data [4];
  int         late_forwarded = 0;
  int         max_latency = 0;
  bit         exact_latency = 1'b0;
  bit         trace = 1'b0;

  longint     window_from = NEVER;
  longint     window_to = NEVER;
  int         window_count [4];
  longint     window_first [4];
  longint     window_last [4];
  int         window_max_gap [4];

  bit          order_watch [4];
  logic [31:0] order_log [4][$];   // link words in transfer order

  int         ready_mode [4];
  bit         manual_ready [4];   // applied one edge later in READY_MANUAL
  int         ready_percent = 100;

  // COUNTERS

  event_counter late_counter [4];
  event_counter sent_counter [4];
  event_counter unrouted_counter [4];
  bit           unrouted_exact [4];   // the port is known not to stall
  bit           insert_exact [4];     // the link inserts without contention
  longint       accept_log [4][$];
  longint       time_unknown_last = -1;
  longint       done_cycle = -1;      // the last cycle that the bench has judged
  longint       transfer_log [4][$];
  longint       withdraw_log [4][$];

  // INPUT DRIVERS

  typedef struct {
    logic [31:0] data;
    int          delay;
  } send_item_t;

  typedef struct {
    bit active;
    int label_index;      // -1 picks any routed label
    int class_value;      // -1 picks any class
    int all_links_percent;
    int late_percent;
    int short_percent;
    int short_min;
    int short_max;
    int slack_min;
    int slack_max;
    int idle_percent;
    int withdraw_percent;
    int first_index;
    int index_count;
  } generator_t;

  send_item_t send_queue [4][$];
  generator_t generator [4];
  bit          presenting [4];
  logic [31:0] presented [4];
  int          delay_left [4];

  // AHB MASTER

  typedef struct {
    int          id;
    bit          to_fabric;
    bit          write;
    logic [1:0]  trans;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          crossed_reset;
    longint      addr_cycle;
    longint      end_cycle;
  } ahb_item_t;

  ahb_item_t  ahb_requests [$];
  ahb_item_t  ahb_finished [int];
  ahb_item_t  address_item;
  ahb_item_t  data_item;
  bit         address_busy = 1'b0;
  bit         data_busy = 1'b0;
  int         ahb_next_id = 0;
  bit [1:0]   fabric_response_last = 2'b10;

  // BASIC TASKS

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit in_reset(longint at);
    return at >= reset_from && at <= release_cycle;
  endfunction

  function automatic logic [11:0] now_at(longint at);
    return now_history[at & 255];
  endfunction

  function automatic logic [11:0] now_next();
    return wafer_time.now;
  endfunction

  // LABELS, MASKS AND SYNAPSES

  // Sixteen labels in four routing words (0, 170, 341 and 511), the first
  // eight in translation SRAM 0 and the rest in SRAM 1.
  function automatic logic [10:0] label_at(int index);
    case (index / 4)
      0: return 11'(index % 4);
      1: return 11'(680 + index % 4);
      2: return 11'(1364 + index % 4);
      default: return 11'(2044 + index % 4);
    endcase
  endfunction

  function automatic logic [3:0] rotate(logic [3:0] mask, int amount);
    logic [7:0] doubled;
    doubled = {mask, mask} << (amount % 4);
    return doubled[7:4];
  endfunction

  function automatic logic [3:0] mask_at(int port, int index);
    case (index)
      0, 1, 2, 3: return rotate(4'b0001, index + port);
      4, 5, 6, 7: return rotate(4'b0001, index + port + 2);
      8: return rotate(4'b0011, port);
      9: return rotate(4'b0101, port);
      10: return rotate(4'b0111, port);
      11: return 4'b1111;
      12: return rotate(4'b1001, port + 1);
      13: return rotate(4'b0001, port + 1);
      14: return rotate(4'b1110, port);
      default: return 4'b0000;
    endcase
  endfunction

  function automatic logic [15:0] synapse_at(int link, logic [10:0] label);
    return {2'(link), label, 3'(label) ^ 3'(link + 5)} ^ 16'h5A5A;
  endfunction

  function automatic int index_for(int port, logic [3:0] mask, int first_index = 0);
    for (int index = first_index; index < 16; index++)
      if (mask_at(port, index) == mask)
        return index;
    return -1;
  endfunction

  function automatic logic [31:0] event_at(int port, int index, int slack, int priority_class, int spare = -1);
    logic [11:0] deadline;
    deadline = now_next() + 12'(slack + 2);
    return make_event(deadline, label_at(index), 2'(priority_class), spare < 0 ? 2'(port) : 2'(spare),
                      5'(random32()));
  endfunction

  // BOARDS AND COUNTERS

  task automatic clear_scoreboard();
    foreach (boards[k])
      boards[k].clear();
    for (int port = 0; port < 4; port++) begin
      unrouted[port] = 0;
      held[port] = 0;
      after_transfer[port] = 0;
      late_counter[port].clear(cycle);
      sent_counter[port].clear(cycle);
      unrouted_counter[port].clear(cycle);
    end
  endtask

  function automatic void accept_event(int port, logic [31:0] data, longint at);
    logic [3:0]  mask;
    logic [15:0] synapse;
    logic [10:0] label;
    if (trace)
      $display("trace %0d in%0d takes %08h now %0d", at, port, data, now_at(at));
    label = label_of(data);
    accepted_count[port]++;
    accept_log[port].push_back(at);
    last_accept[port] = at;
    if (!shadow.route(port, label, mask)) begin
      fail($sformatf("bench sent label %0d on port %0d without a known route", label, port));
      return;
    end
    if (mask == 4'd0) begin
      unrouted[port]++;
      unrouted_counter[port].add(at + 3, unrouted_exact[port] ? at + 3 : UNBOUNDED);
    end
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        if (!shadow.translate(link, label, synapse))
          fail($sformatf("bench sent label %0d to link %0d without a known synapse", label, link));
        boards[link].add(link_word(data, synapse), port, port_seq[port], at);
      end
    end
    port_seq[port]++;
  endfunction

  // COUNTED EVENTS

  // A late event is dropped at its insertion, in cycle INSERT_CYCLE after its input transfer at the
  // earliest, or later at the head of the queue. A held link event is counted at its withdrawal
  // instead. An event that the output register takes in the cycle before it turns late is withdrawn
  // without being shown, so the window opens one cycle before the bench sees the event late.
  function automatic void count_late_events(int link, longint at);
    pending_t item;
    longint   from;
    while (boards[link].newly_late.size() > 0) begin
      item = boards[link].newly_late.pop_front();
      if (item.shown)
        continue;
      from = item.accepted + INSERT_CYCLE;
      if (at > time_unknown_last + 1 && at - 1 > from)
        from = at - 1;
      if (insert_exact[link] && at == item.accepted + 1)
        late_counter[link].add(from, from);
      else
        late_counter[link].add(from);
    end
  endfunction

  function automatic event_counter counter_at(logic [15:0] addr);
    target_t target;
    target = decode(addr);
    if (target.region == REGION_LINK_REG && target.offset == LINK_LATE_DROPS)
      return late_counter[target.index];
    if (target.region == REGION_LINK_REG && target.offset == LINK_SENT)
      return sent_counter[target.index];
    if (target.region == REGION_TOP_REG && target.offset >= TOP_UNROUTED && target.offset < TOP_UNROUTED + 16)
      return unrouted_counter[(target.offset - TOP_UNROUTED) / 4];
    return null;
  endfunction

  // LINK MONITOR

  // A held event must stay put until it is sent or goes late, and then be
  // withdrawn. A newly shown event must match an on-time expected event and
  // keep the queue order. A transfer needs an on-time event and is followed
  // by at least one idle cycle.
  task automatic watch_link(int link, longint at);
    bit          valid;
    bit          ready;
    bit          transfer;
    logic [31:0] data;
    int          index;
    int          latency;
    string       problem;
    valid = link_valid[link];
    data = link_data[link];
    ready = link_ready[link];
    if (trace && (valid || held[link]))
      $display("trace %0d link%0d valid %b ready %b data %08h now %0d", at, link, valid, ready, data, now_at(at));
    if (in_reset(at)) begin
      held[link] = 0;
      after_transfer[link] = 0;
      return;
    end
    if ($isunknown(valid)) begin
      fail($sformatf("link%0d_valid is unknown", link));
      return;
    end
    transfer = valid && ready;
    if (held[link]) begin
      index = boards[link].find_shown();
      if (valid) begin
        if (data !== held_data[link])
          fail($sformatf("link%0d data changed from %08h to %08h while valid", link, held_data[link], data));
      end else if (index >= 0) begin
        if (!boards[link].pending[index].late)
          fail($sformatf("link%0d withdrew %08h while it was on time", link, boards[link].pending[index].word));
        late_counter[link].add(at - 1, at);
        withdraw_log[link].push_back(at);
        boards[link].withdrawn++;
        boards[link].remove(index);
      end
    end else if (valid) begin
      if (after_transfer[link])
        fail($sformatf("link%0d valid in the cycle after a transfer", link));
      index = boards[link].match(data);
      if (index == -2) begin
        fail($sformatf("link%0d shows %08h, which no accepted event explains", link, data));
      end else if (index == -1) begin
        fail($sformatf("link%0d shows %08h after it went late", link, data));
        if (transfer)
          late_forwarded++;
      end else begin
        if (time_known) begin
          problem = boards[link].order_error(index, now_at(at));
          if (problem != "")
            fail($sformatf("link%0d order: %s", link, problem));
        end
        boards[link].show(index);
      end
    end
    if (valid) begin
      index = boards[link].find_shown();
      if (index >= 0) begin
        if (boards[link].pending[index].late && time_known) begin
          fail($sformatf("link%0d valid with %08h in a cycle in which it is late", link, data));
          if (transfer)
            late_forwarded++;
        end
        if (transfer) begin
          if (order_watch[link])
            order_log[link].push_back(data);
          latency = int'(at - boards[link].pending[index].accepted);
          if (latency > max_latency)
            max_latency = latency;
          if (exact_latency && latency != LATENCY_CYCLES)
            fail($sformatf("link%0d took %0d cycles for %08h", link, latency, data));
          boards[link].sent++;
          boards[link].remove(index);
        end
      end
    end
    if (transfer) begin
      sent_counter[link].add(at, at);
      transfer_log[link].push_back(at);
    end
    if (transfer && at >= window_from && at <= window_to) begin
      if (window_count[link] > 0 && int'(at - window_last[link]) > window_max_gap[link])
        window_max_gap[link] = int'(at - window_last[link]);
      if (window_count[link] > 0 && at - window_last[link] > 2)
        $display("link%0d gap of %0d cycles before cycle %0d with %0d on-time events known to be queued",
                 link, at - window_last[link], at, boards[link].known_queued(window_last[link]));
      if (window_count[link] == 0)
        window_first[link] = at;
      window_last[link] = at;
      window_count[link]++;
    end
    held[link] = valid && !transfer;
    held_data[link] = data;
    after_transfer[link] = transfer;
  endtask

  // RESET AND PIN CHECKS

  task automatic watch_pins(longint at);
    if (at >= reset_checked_from && at <= release_cycle) begin
      if (in_ready !== 4'd0)
        fail($sformatf("in_ready %b in reset", in_ready));
      if (link_valid !== 4'd0)
        fail($sformatf("link_valid %b in reset", link_valid));
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
        fail($sformatf("hreadyout %b hresp %b in reset or the first cycle after it", ahb_hreadyout, ahb_hresp));
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("BIST pins high in reset");
    end else if (at == release_cycle + 1) begin
      if (!release_hready) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("hreadyout %b hresp %b in the second cycle after reset, with ahb_hready low in the first",
                         ahb_hreadyout, ahb_hresp));
      end else if (data_busy && data_item.to_fabric && data_item.trans[1] && data_item.addr_cycle == release_cycle) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b in the second cycle after reset, with a phase taken in the first",
                         ahb_hreadyout, ahb_hresp));
      end else if (data_busy && data_item.to_fabric && data_item.addr_cycle == release_cycle) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b in the second cycle after reset, with an IDLE or BUSY in the first",
                         ahb_hreadyout, ahb_hresp));
      end else if (ahb_hresp !== 1'b0) begin
        fail($sformatf("hresp %b in the second cycle after reset, with ahb_hready high in the first", ahb_hresp));
      end
      if (in_ready !== 4'd0 || link_valid !== 4'd0)
        fail("a port is active in the second cycle after reset");
    end
    if (at == release_cycle)
      release_hready = ahb_hready;
    if (!in_reset(at)) begin
      if ($isunknown({in_ready, link_valid, ahb_hreadyout, ahb_hresp, bist_done, bist_fail}))
        fail("a control output is unknown after reset");
      for (int port = 0; port < 4; port++) begin
        if (in_ready[port] && !port_enable_shadow[port] && at > port_enable_cycle + 2 && !enable_write_pending())
          fail($sformatf("in%0d_ready high with the port disabled", port));
        if (in_ready[port] && bist_busy && at > bist_start_at + 2)
          fail($sformatf("in%0d_ready high while BIST runs", port));
      end
      if (bist_fail && !bist_done)
        fail("bist_fail high without bist_done");
      if (bist_done && bist_busy && last_bist_done && at > bist_start_at + 2)
        fail("bist_done high while BIST runs");
      if (bist_done && !last_bist_done) begin
        bist_done_cycle = at;
        if (!bist_busy) begin
          fail("bist_done rose with no run");
        end else begin
          bist_busy = 0;
          bist_end_at = at;
          shadow.set_zero();
        end
      end
      if (bist_start && !bist_busy)
        note_bist_request(at);
    end
    last_bist_done = in_reset(at) ? 1'b0 : bist_done;
  endtask

  // A PORT_ENABLE write may act before its data phase ends.
  function automatic bit enable_write_pending();
    return data_busy && data_item.to_fabric && data_item.write && data_item.addr == top_reg_address(TOP_PORT_ENABLE);
  endfunction

  function automatic void note_bist_request(longint at);
    bist_busy = 1;
    bist_start_at = at;
    bist_request_cycle = at;
    bist_end_at = NEVER;
    port_enable_shadow = 4'd0;
    port_enable_cycle = at;
  endfunction

  // Responses near the start and end of a run may go either way.
  function automatic bit bist_window_unclear(longint at);
    return (at >= bist_start_at - 2 && at <= bist_start_at + 3) || (at >= bist_end_at - 3 && at <= bist_end_at + 1);
  endfunction

  function automatic bit bist_busy_at(longint at);
    return at > bist_start_at && at < bist_end_at;
  endfunction

  // INPUT SIDE

  task automatic watch_inputs(longint at);
    for (int port = 0; port < 4; port++) begin
      if (in_valid[port] && in_ready[port] === 1'b1 && !in_reset(at)) begin
        accept_event(port, in_data[port], at);
        presenting[port] = 0;
      end
    end
  endtask

  function automatic logic [31:0] generate_event(int port, output int delay);
    generator_t config_now;
    int         index;
    int         slack;
    int         roll;
    config_now = generator[port];
    delay = chance(config_now.idle_percent) ? random_range(1, 4) : 0;
    if (config_now.label_index >= 0)
      index = config_now.label_index;
    else if (chance(config_now.all_links_percent))
      index = 11;
    else
      index = config_now.first_index + random_range(0, config_now.index_count - 1);
    roll = random_range(0, 99);
    if (roll < config_now.late_percent)
      slack = -random_range(100, 1500);
    else if (roll < config_now.late_percent + config_now.short_percent)
      slack = random_range(config_now.short_min, config_now.short_max);
    else
      slack = random_range(config_now.slack_min, config_now.slack_max);
    return event_at(port, index, slack, config_now.class_value >= 0 ? config_now.class_value : random_range(0, 3));
  endfunction

  task automatic drive_inputs();
    int          delay;
    logic [31:0] data;
    send_item_t  item;
    for (int port = 0; port < 4; port++) begin
      if (presenting[port] && generator[port].active && chance(generator[port].withdraw_percent)) begin
        item.data = presented[port];
        item.delay = random_range(0, 2);
        send_queue[port].push_front(item);
        presenting[port] = 0;
      end
      if (!presenting[port]) begin
        if (delay_left[port] > 0) begin
          delay_left[port]--;
        end else if (send_queue[port].size() > 0) begin
          if (send_queue[port][0].delay > 0) begin
            delay_left[port] = send_queue[port][0].delay - 1;
            send_queue[port][0].delay = 0;
          end else begin
            item = send_queue[port].pop_front();
            presenting[port] = 1;
            presented[port] = item.data;
          end
        end else if (generator[port].active) begin
          data = generate_event(port, delay);
          if (delay > 0) begin
            delay_left[port] = delay - 1;
            item.data = data;
            item.delay = 0;
            send_queue[port].push_back(item);
          end else begin
            presenting[port] = 1;
            presented[port] = data;
          end
        end
      end
      in_valid[port] <= presenting[port];
      in_data[port] <= presenting[port] ? presented[port] : random32();
    end
  endtask

  task automatic drive_links();
    for (int link = 0; link < 4; link++) begin
      case (ready_mode[link])
        READY_LOW: link_ready[link] <= 1'b0;
        READY_HIGH: link_ready[link] <= 1'b1;
        READY_RANDOM: link_ready[link] <= chance(ready_percent);
        READY_DIRECT: ;
        default: link_ready[link] <= manual_ready[link];
      endcase
    end
  endtask

  // AHB MASTER AND RESPONSE CHECKS

  function automatic int ahb_post(bit write, logic [15:0] addr, logic [31:0] wdata = 32'd0, logic [2:0] size = 3'd2,
                                  bit to_fabric = 1'b1, logic [1:0] trans = 2'b10);
    ahb_item_t item;
    item.id = ahb_next_id++;
    item.to_fabric = to_fabric;
    item.write = write;
    item.trans = trans;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    item.rdata = 0;
    item.error = 0;
    item.crossed_reset = 0;
    item.addr_cycle = -1;
    item.end_cycle = -1;
    ahb_requests.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_item_t item);
    while (!ahb_finished.exists(id))
      @(cycle_done);
    item = ahb_finished[id];
    ahb_finished.delete(id);
  endtask

  task automatic ahb_wait_all();
    while (ahb_requests.size() > 0 || address_busy || data_busy)
      @(cycle_done);
    ahb_finished.delete();
  endtask

  task automatic write_word(logic [15:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_item_t item;
    ahb_wait(ahb_post(1, addr, data, size), item);
  endtask

  task automatic read_word(logic [15:0] addr, output logic [31:0] data);
    ahb_item_t item;
    ahb_wait(ahb_post(0, addr), item);
    data = item.rdata;
  endtask

  task automatic expect_word(logic [15:0] addr, logic [31:0] value, string what, logic [31:0] mask = 32'hFFFF_FFFF,
                             logic [2:0] size = 3'd2);
    ahb_item_t item;
    ahb_wait(ahb_post(0, addr, 32'd0, size), item);
    if (item.error)
      fail($sformatf("%s read at %04h got ERROR", what, addr));
    else if ((item.rdata & mask) !== (value & mask))
      fail($sformatf("%s reads %0h, expected %0h", what, item.rdata & mask, value & mask));
  endtask

  task automatic expect_error(logic [15:0] addr, bit write, logic [2:0] size = 3'd2, string what = "");
    ahb_item_t item;
    ahb_wait(ahb_post(write, addr, random32(), size), item);
    if (!item.error)
      fail($sformatf("%s %s at %04h size %0d ended OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
  endtask

  function automatic logic [31:0] bus_write_data(ahb_item_t item);
    logic [31:0] junk;
    junk = random32();
    if (item.size == 3'd1)
      return item.addr[1] ? {item.wdata[31:16], junk[15:0]} : {junk[31:16], item.wdata[15:0]};
    return item.wdata;
  endfunction

  // TIME_NOW and TIME_ERROR give the values of the cycle in which the data
  // phase ends.
  function automatic void check_time_read(ahb_item_t item, bit error_register);
    logic [11:0] value;
    int          expected;
    value = item.rdata[11:0];
    if (!known_history[item.end_cycle & 255])
      return;
    expected = error_register ? error_history[item.end_cycle & 255] : int'(now_at(item.end_cycle));
    if (value != 12'(expected))
      fail($sformatf("%s reads %0d, the bench has %0d", error_register ? "TIME_ERROR" : "TIME_NOW",
                     error_register ? signed_12(value) : int'(value), expected));
  endfunction

  function automatic void check_read(ahb_item_t item);
    target_t      target;
    logic [31:0]  expected;
    logic [31:0]  lanes;
    event_counter counter;
    string        problem;
    target = decode(item.addr);
    if (target.region == REGION_ROUTING || target.region == REGION_TRANSLATION) begin
      if (shadow.read_expect(item.addr, item.size, expected, lanes) && (item.rdata & lanes) !== (expected & lanes))
        fail($sformatf("table read at %04h gives %08h, expected %08h", item.addr, item.rdata & lanes, expected & lanes));
      return;
    end
    if ($isunknown(item.rdata))
      fail($sformatf("register read at %04h gives %08h", item.addr, item.rdata));
    counter = counter_at(item.addr);
    if (counter != null) begin
      problem = counter.read(item.rdata, item.end_cycle);
      if (problem != "")
        fail($sformatf("%s (data phase ended in cycle %0d)", problem, item.end_cycle));
      return;
    end
    if (target.region != REGION_TOP_REG)
      return;
    case (target.offset)
      TOP_PORT_ENABLE:
        if (item.addr_cycle > port_enable_cycle + 2 && !bist_window_unclear(item.addr_cycle) &&
            item.rdata[3:0] !== port_enable_shadow)
          fail($sformatf("PORT_ENABLE reads %b, expected %b", item.rdata[3:0], port_enable_shadow));
      TOP_TIME_NOW:
        check_time_read(item, 0);
      TOP_TIME_ERROR:
        check_time_read(item, 1);
      TOP_TIME_PRESET:
        if (item.rdata[11:0] !== preset_shadow)
          fail($sformatf("TIME_PRESET reads %0h, expected %0h", item.rdata[11:0], preset_shadow));
      TOP_TIME_DIV:
        if (item.rdata[15:0] !== time_div_shadow)
          fail($sformatf("TIME_DIV reads %0h, expected %0h", item.rdata[15:0], time_div_shadow));
      TOP_BIST_CTRL:
        if (item.rdata !== 32'd0)
          fail($sformatf("BIST_CTRL reads %08h", item.rdata));
      default: ;
    endcase
  endfunction

  function automatic void apply_write(ahb_item_t item);
    target_t      target;
    event_counter counter;
    target = decode(item.addr);
    counter = counter_at(item.addr);
    if (counter != null)
      counter.write(item.end_cycle);
    case (target.region)
      REGION_ROUTING, REGION_TRANSLATION:
        shadow.write(item.addr, item.size, item.wdata);
      REGION_TOP_REG: begin
        if (target.offset == TOP_PORT_ENABLE) begin
          port_enable_shadow = item.wdata[3:0];
          port_enable_cycle = item.end_cycle;
        end
        if (target.offset == TOP_TIME_PRESET)
          preset_shadow = item.wdata[11:0];
        if (target.offset == TOP_TIME_DIV) begin
          time_div_shadow = item.wdata[15:0];
          time_known = 0;
        end
        if (target.offset == TOP_BIST_CTRL && item.wdata[0] && !bist_busy)
          note_bist_request(item.end_cycle);
      end
      default: ;
    endcase
  endfunction

  function automatic void complete(ahb_item_t item);
    bit expected_error;
    ahb_finished[item.id] = item;
    if (!item.to_fabric) begin
      if (item.error)
        fail("the bench slave answered ERROR");
      else if (!item.write && item.rdata !== {16'hB0B0, item.addr})
        fail("the bench slave read came back wrong");
      return;
    end
    if (item.trans[1] == 1'b0) begin
      if (item.error || item.end_cycle != item.addr_cycle + 1)
        fail($sformatf("IDLE or BUSY transfer got %s after %0d cycles", item.error ? "ERROR" : "OKAY",
                       item.end_cycle - item.addr_cycle));
      return;
    end
    if (item.crossed_reset) begin
      if (!item.error)
        fail($sformatf("transfer at %04h pending across reset ended OKAY", item.addr));
      shadow.forget_address(item.addr);
      return;
    end
    if (item.end_cycle - item.addr_cycle > AHB_MAX_CYCLES)
      fail($sformatf("access at %04h took %0d cycles", item.addr, item.end_cycle - item.addr_cycle));
    if (!bist_window_unclear(item.addr_cycle)) begin
      expected_error = access_error(item.addr, item.size, item.write, bist_busy_at(item.addr_cycle));
      if (item.error != expected_error && decode(item.addr).region != REGION_UNDEFINED)
        fail($sformatf("%s at %04h size %0d got %s", item.write ? "write" : "read", item.addr, item.size,
                       item.error ? "ERROR" : "OKAY"));
    end
    if (item.error) begin
      if (item.write)
        shadow.forget_address(item.addr);
      return;
    end
    if (item.write)
      apply_write(item);
    else
      check_read(item);
  endfunction

  task automatic watch_ahb(longint at);
    bit [1:0] response;
    response = {ahb_hreadyout, ahb_hresp};
    if (data_busy && data_item.to_fabric && in_reset(at))
      data_item.crossed_reset = 1;
    if (data_owner_fabric && !in_reset(at) && at != release_cycle + 1) begin
      if (fabric_response_last == 2'b01 && response != 2'b11)
        fail("the fabric's ERROR response has no second cycle");
      if (response == 2'b11 && fabric_response_last != 2'b01)
        fail("the fabric's ERROR response has no first cycle");
    end
    fabric_response_last = data_owner_fabric ? response : 2'b10;
    if (data_busy && ahb_hready === 1'b1) begin
      data_item.rdata = bus_hrdata;
      data_item.error = bus_hresp;
      data_item.end_cycle = at;
      data_busy = 0;
      complete(data_item);
    end
    if (address_busy && ahb_hready === 1'b1) begin
      data_item = address_item;
      data_item.addr_cycle = at;
      data_item.crossed_reset = data_item.to_fabric && at >= reset_from && at < release_cycle;
      data_busy = 1;
      address_busy = 0;
      ahb_hwdata <= data_item.write ? bus_write_data(data_item) : random32();
    end
    if (!address_busy && ahb_requests.size() > 0) begin
      address_item = ahb_requests.pop_front();
      address_busy = 1;
    end
    if (address_busy) begin
      ahb_hsel <= address_item.to_fabric;
      second_hsel <= !address_item.to_fabric;
      ahb_haddr <= address_item.addr;
      ahb_htrans <= address_item.trans;
      ahb_hwrite <= address_item.write;
      ahb_hsize <= address_item.size;
    end else begin
      ahb_hsel <= 1'b0;
      second_hsel <= 1'b1;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'(random32());
      ahb_hwrite <= random32() % 2;
    end
  endtask

  // WAFER TIME

  task automatic step_time(longint at);
    if (in_reset(at + 1))
      wafer_time.clear();
    else
      wafer_time.step(time_sync, preset_shadow);
    if (!wafer_time.consistent())
      fail("bench time model lost its own invariant");
    now_history[(at + 1) & 255] = wafer_time.now;
    error_history[(at + 1) & 255] = wafer_time.error;
    known_history[(at + 1) & 255] = time_known;
  endtask

  // MAIN BENCH CYCLE

  always @(posedge clk) begin
    longint at;
    at = cycle;
    if (at == reset_from)
      forget_fabric_state();
    if (time_known && !in_reset(at))
      foreach (boards[k])
        if (boards[k].age(now_at(at), at) > 0 && trace)
          $display("trace %0d link%0d late %08h", at, k, boards[k].last_late_word);
    if (!time_known)
      time_unknown_last = at;
    foreach (boards[k])
      count_late_events(k, at);
    watch_pins(at);
    for (int link = 0; link < 4; link++)
      watch_link(link, at);
    watch_inputs(at);
    watch_ahb(at);
    watch_cases(at);
    watch_reset_cases(at);
    drive_inputs();
    drive_links();
    step_time(at);
    done_cycle = at;
    if (at > watchdog_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
    ->cycle_done;
  end

  // TEST STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle + 4;
    while (cycle <= release_cycle)
      @(cycle_done);
  endtask

  task automatic forget_fabric_state();
    clear_scoreboard();
    wafer_time.clear();
    time_known = 1;
    time_div_shadow = 0;
    preset_shadow = 0;
    port_enable_shadow = 0;
    bist_busy = 0;
    bist_end_at = -100;
    bist_start_at = -100;
  endtask

  // Asserts rst_n a quarter cycle into the current cycle. The bench forgets the fabric's state when
  // the reset is taken, since outputs, counters and accesses work on until then.
  task automatic assert_reset();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_from = test_mode ? cycle : cycle + 4;
    reset_checked_from = reset_from;
    release_cycle = NEVER;
  endtask

  task automatic start_up();
    logic [31:0] value;
    forget_fabric_state();
    wait_cycles(8);
    release_reset();
    wait_cycles(2);
    read_word(top_reg_address(TOP_TIME_NOW), value);
  endtask

  task automatic set_ready(int mode, logic [3:0] links = 4'hF);
    for (int link = 0; link < 4; link++)
      if (links[link])
        ready_mode[link] = mode;
  endtask

  task automatic enable_ports(logic [3:0] ports);
    write_word(top_reg_address(TOP_PORT_ENABLE), {28'd0, ports});
  endtask

  task automatic load_group(int group, bit to_ports = 1'b1, bit to_links = 1'b1);
    logic [15:0] word;
    logic [10:0] label;
    int          ids[$];
    ahb_item_t   item;
    if (to_ports) begin
      for (int port = 0; port < 4; port++) begin
        for (int lane = 0; lane < 4; lane++)
          word[4 * lane +: 4] = mask_at(port, 4 * group + lane);
        ids.push_back(ahb_post(1, routing_address(port, int'(label_at(4 * group)) / 4), {16'(random32()), word}));
      end
    end
    if (to_links) begin
      for (int link = 0; link < 4; link++) begin
        for (int pair = 0; pair < 2; pair++) begin
          label = label_at(4 * group + 2 * pair);
          ids.push_back(ahb_post(1, synapse_address(link, int'(label)),
                                 {synapse_at(link, label + 11'd1), synapse_at(link, label)}));
        end
      end
    end
    foreach (ids[i])
      ahb_wait(ids[i], item);
  endtask

  task automatic load_tables(logic [3:0] groups = 4'hF);
    for (int group = 0; group < 4; group++)
      if (groups[group])
        load_group(group);
  endtask

  task automatic send(int port, logic [31:0] data, int delay = 0);
    send_item_t item;
    item.data = data;
    item.delay = delay;
    send_queue[port].push_back(item);
  endtask

  function automatic generator_t traffic(int first_index = 0, int index_count = 15);
    generator_t result;
    result.active = 1;
    result.label_index = -1;
    result.class_value = -1;
    result.all_links_percent = 0;
    result.late_percent = 0;
    result.short_percent = 0;
    result.short_min = 4;
    result.short_max = 40;
    result.slack_min = 300;
    result.slack_max = 1200;
    result.idle_percent = 0;
    result.withdraw_percent = 0;
    result.first_index = first_index;
    result.index_count = index_count;
    return result;
  endfunction

  task automatic stop_traffic();
    for (int port = 0; port < 4; port++) begin
      generator[port].active = 0;
      send_queue[port].delete();
      delay_left[port] = 0;
      presenting[port] = 0;
    end
  endtask

  function automatic int on_time_total();
    int total;
    total = 0;
    foreach (boards[k])
      total += boards[k].on_time_count();
    return total;
  endfunction

  function automatic bit inputs_idle();
    for (int port = 0; port < 4; port++)
      if (presenting[port] || send_queue[port].size() > 0)
        return 0;
    return 1;
  endfunction

  // Waits until every accepted event has left or gone late, then until the
  // queues are empty, and compares the counters with the bench's.
  task automatic drain_and_check(int limit = 3000);
    drain(limit);
    check_counters();
  endtask

  task automatic drain(int limit = 3000);
    longint      give_up;
    logic [31:0] level;
    bit          empty;
    set_ready(READY_HIGH);
    give_up = cycle + limit;
    while ((!inputs_idle() || on_time_total() > 0) && cycle < give_up)
      @(cycle_done);
    if (on_time_total() > 0)
      foreach (boards[k])
        foreach (boards[k].pending[i])
          if (!boards[k].pending[i].late)
            fail($sformatf("link%0d never sent %08h accepted in cycle %0d", k, boards[k].pending[i].word,
                           boards[k].pending[i].accepted));
    wait_cycles(40);
    empty = 0;
    for (int attempt = 0; attempt < 20 && !empty; attempt++) begin
      empty = 1;
      for (int link = 0; link < 4; link++) begin
        read_word(link_reg_address(link, LINK_QUEUE_LEVEL), level);
        if (level != 0)
          empty = 0;
      end
      if (!empty)
        wait_cycles(50);
    end
    if (!empty)
      fail("a queue does not drain");
  endtask

  // Once the fabric has drained every event has been counted, so each read must return exactly the
  // events since the last access to its counter. The read data is judged by check_read.
  task automatic check_counters();
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      late_counter[k].settle(done_cycle);
      sent_counter[k].settle(done_cycle);
      unrouted_counter[k].settle(done_cycle);
    end
    for (int link = 0; link < 4; link++) begin
      read_counter(link_reg_address(link, LINK_LATE_DROPS), value);
      read_counter(link_reg_address(link, LINK_SENT), value);
    end
    for (int port = 0; port < 4; port++)
      read_counter(top_reg_address(TOP_UNROUTED + 4 * port), value);
  endtask

  task automatic read_counter(logic [15:0] addr, output logic [31:0] value);
    ahb_item_t item;
    ahb_wait(ahb_post(0, addr), item);
    value = item.rdata;
    if (item.error)
      fail($sformatf("counter read at %04h got ERROR", addr));
  endtask

  // Reads QUEUE_LEVEL of a stalled link until its queue is full. The level
  // may never pass the depth on the way.
  task automatic wait_queue_full(int link, int limit = 300);
    logic [31:0] level;
    longint      give_up;
    give_up = cycle + limit;
    do begin
      read_word(link_reg_address(link, LINK_QUEUE_LEVEL), level);
      if (level > QUEUE_DEPTH)
        fail($sformatf("QUEUE_LEVEL[%0d] reads %0d, above the depth of %0d", link, level, QUEUE_DEPTH));
    end while (level < QUEUE_DEPTH && cycle < give_up);
    if (level < QUEUE_DEPTH)
      fail($sformatf("QUEUE_LEVEL[%0d] stays at %0d behind a stalled link, short of the depth of %0d", link, level,
                     QUEUE_DEPTH));
  endtask

  // Waits until every input has held in_ready low for a number of cycles
  // while presenting an event.
  task automatic wait_inputs_blocked(int cycles_low, int limit = 300);
    int     count;
    longint give_up;
    count = 0;
    give_up = cycle + limit;
    while (count < cycles_low && cycle < give_up) begin
      @(cycle_done);
      count = (in_ready == 4'd0 && in_valid == 4'hF) ? count + 1 : 0;
    end
    if (count < cycles_low)
      fail($sformatf("the inputs were not blocked for %0d cycles behind a stalled link", cycles_low));
  endtask

  function automatic int accepted_total();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  // Writes TIME_DIV and finds the prescaler phase from a run of TIME_NOW
  // reads, because the phase depends on the cycle in which the write lands.
  task automatic set_time_div(int value);
    int          ids[$];
    ahb_item_t   item;
    longint      sample_cycle[$];
    logic [11:0] sample_value[$];
    int          found;
    int          phase;
    int          period;
    bit          fits;
    int          ticks;
    longint      target;
    // a new divider acts from the next tick of the old one
    write_word(top_reg_address(TOP_TIME_DIV), 32'(value));
    wait_cycles(int'(wafer_time.time_div) + 4);
    period = value + 1;
    for (int i = 0; i < 3 * period + 4; i++)
      ids.push_back(ahb_post(0, top_reg_address(TOP_TIME_NOW)));
    foreach (ids[i]) begin
      ahb_wait(ids[i], item);
      sample_cycle.push_back(item.end_cycle);
      sample_value.push_back(item.rdata[11:0]);
    end
    found = -1;
    for (int candidate = 0; candidate < period; candidate++) begin
      fits = 1;
      for (int i = 1; i < sample_cycle.size(); i++) begin
        ticks = 0;
        for (longint at = sample_cycle[i - 1]; at < sample_cycle[i]; at++)
          if ((at - candidate) % period == 0)
            ticks++;
        if (sample_value[i] != sample_value[i - 1] + 12'(ticks))
          fits = 0;
      end
      if (fits) begin
        if (found >= 0)
          fail("TIME_DIV phase is ambiguous");
        found = candidate;
      end
    end
    if (found < 0) begin
      fail($sformatf("TIME_NOW does not advance once every %0d cycles", period));
      return;
    end
    phase = found;
    target = cycle + 1;
    ticks = 0;
    for (longint at = sample_cycle[$]; at < target; at++)
      if ((at - phase) % period == 0)
        ticks++;
    wafer_time.time_div = value;
    wafer_time.now = sample_value[$] + 12'(ticks);
    wafer_time.wafer = wafer_time.now;
    wafer_time.error = 0;
    wafer_time.set_phase(target, phase);
    now_history[target & 255] = wafer_time.now;
    time_known = 1;
  endtask

  task automatic finish_run();
    $display("bench: run %s ended in cycle %0d of %0d allowed", test_name, cycle, watchdog_limit);
    $display("bench: %0d order comparisons, %0d of equal keys", boards[0].compared + boards[1].compared +
             boards[2].compared + boards[3].compared, boards[0].compared_equal + boards[1].compared_equal +
             boards[2].compared_equal + boards[3].compared_equal);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The cycle in which an event of this deadline first counts as late, as
  // the time model runs without corrections.
  function automatic longint late_from(logic [11:0] deadline);
    time_base copy;
    longint   at;
    copy = new();
    copy.time_div = wafer_time.time_div;
    copy.count = wafer_time.count;
    copy.now = wafer_time.now;
    copy.error = wafer_time.error;
    copy.wafer = wafer_time.wafer;
    at = cycle + 1;
    while (!is_late(deadline, copy.now)) begin
      copy.step(0, 12'd0);
      at++;
    end
    return at;
  endfunction

  `include "barito_er_tests.svh"
  `include "barito_er_cases.svh"
  `include "barito_er_port_cases.svh"
  `include "barito_er_survivor_cases.svh"
  `include "barito_er_order_cases.svh"
  `include "barito_er_reset_cases.svh"

  // RUN SELECTION

  initial begin
    wafer_time = new();
    shadow = new();
    foreach (boards[k])
      boards[k] = new(k);
    for (int k = 0; k < 4; k++) begin
      late_counter[k] = new($sformatf("LATE_DROPS[%0d]", k), LINK_READ_LAG, LINK_WRITE_LAG);
      sent_counter[k] = new($sformatf("SENT[%0d]", k), LINK_READ_LAG, LINK_WRITE_LAG);
      unrouted_counter[k] = new($sformatf("UNROUTED[%0d]", k), TOP_READ_LAG, TOP_WRITE_LAG);
      unrouted_exact[k] = 0;
      insert_exact[k] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      in_data[port] = 32'd0;
      port_seq[port] = 0;
      accepted_count[port] = 0;
      last_accept[port] = -1;
      presenting[port] = 0;
      presented[port] = 0;
      delay_left[port] = 0;
      generator[port] = traffic();
      generator[port].active = 0;
      ready_mode[port] = READY_HIGH;
      manual_ready[port] = 0;
      window_count[port] = 0;
      window_first[port] = 0;
      window_last[port] = 0;
      window_max_gap[port] = 0;
      held_data[port] = 0;
      order_watch[port] = 0;
    end
    foreach (now_history[i]) begin
      now_history[i] = 0;
      error_history[i] = 0;
      known_history[i] = 0;
    end
    clear_scoreboard();
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 32'h1;
    if (random_state == 0)
      random_state = 32'h1234_5678;
    case (test_name)
      "workload": run_workload();
      "latency": begin
        run_latency();
        run_queue_case("take_keys");
        run_queue_case("held");
        run_order_cases();
      end
      "bist": begin
        run_bist();
        case_bist_refusal();
        case_bist_reset_edges();
      end
      "bist_fault": run_bist_fault();
      "bist_traffic": begin
        run_bist_traffic();
        case_bist_drain();
        case_bist_event();
      end
      "random": run_random();
      "reset": begin
        run_reset();
        case_reset_pulse();
        case_release_answers();
        case_reset_entry();
        case_cut_table_writes();
      end
      "expiry": begin
        run_expiry();
        run_queue_case("deep");
        run_queue_case("entry_25");
        case_late_run();
      end
      "starve": run_starve();
      "timesync": run_timesync();
      "table": begin
        run_table();
        case_registers();
        case_preset_kept();
      end
      "counters": begin
        run_counters();
        case_read_data();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
