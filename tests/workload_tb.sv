// Short functional workload whose outbound events are written out, for comparison between the RTL and a netlist.
`timescale 1ns/1ps
module workload_tb;

`include "barito_er_harness.svh"

  localparam int LABELS = 64;
  localparam int EVENTS = 60;                       // per input port
  localparam int DRAIN_CYCLES = 400;
  localparam logic [15:0] PORT_ENABLE = 16'hC000;
  localparam logic [15:0] TIME_NOW = 16'hC004;

  int    errors = 0;
  string events_file;

  // TABLES
  // Most labels have a non-zero mask, some of them multicast, and its own synapse address at each link.
  // A few have none, so that the unrouted counters count.
  function automatic logic [3:0] mask_of(int port, int label);
    if ((label + port) % 11 == 5)
      return 4'd0;
    return 4'((label * 7 + port * 3) % 15 + 1);
  endfunction

  function automatic logic [15:0] synapse_of(int link, int label);
    return 16'((link << 12) ^ (label * 37 + 5));
  endfunction

  task automatic load_tables();
    for (int port = 0; port < 4; port++)
      for (int entry = 0; entry < LABELS / 4; entry++) begin
        logic [15:0] word;
        for (int lane = 0; lane < 4; lane++)
          word[4 * lane +: 4] = mask_of(port, 4 * entry + lane);
        ahb_write(16'h0000 + 16'h0800 * port + 16'(4 * entry), {16'd0, word});
      end
    for (int link = 0; link < 4; link++)
      for (int pair = 0; pair < LABELS / 2; pair++)
        ahb_write(16'h4000 + 16'h1000 * link + 16'(4 * pair),
                  {synapse_of(link, 2 * pair + 1), synapse_of(link, 2 * pair)});
  endtask

  // STIMULUS
  // Deadlines count from TIME_NOW as read once, at one tick a cycle, so both runs give the same events.
  // A few events get a short slack and may go late in the queues, which the link ready pattern fills.
  logic [11:0] time_base;
  longint      time_read_at;

  function automatic logic [31:0] event_of(int port, int index);
    int          label;
    int          slack;
    logic [11:0] deadline;
    label = (index * 13 + port * 5) % LABELS;
    slack = (index % 9 == 4) ? 20 + index % 7 : 150 + (index * 53 + port * 29) % 600;
    deadline = time_base + 12'(cycle - time_read_at) + 12'(slack);
    return {deadline, 11'(label), 2'((index + port) % 4), 5'd0, 2'(index % 4)};
  endfunction

  function automatic bit link_ready_at(int link, longint at);
    return ((at + link) % 5) != 0 && ((at / 64 + link) % 4) != 0;
  endfunction

  // RUN
  logic [31:0] sent_data [4];
  int          sent_count [4];
  int          gap [4];
  int          received [4];
  int          file;

  task automatic run_traffic();
    longint quiet;
    for (int port = 0; port < 4; port++) begin
      sent_count[port] = 0;
      gap[port] = 0;
      received[port] = 0;
    end
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      bit busy;
      step();
      busy = 0;
      for (int port = 0; port < 4; port++) begin
        in_valid[port] = sent_count[port] < EVENTS && gap[port] == 0;
        if (in_valid[port])
          in_data[32 * port +: 32] = event_of(port, sent_count[port]);
        busy |= sent_count[port] < EVENTS;
      end
      for (int link = 0; link < 4; link++)
        link_ready[link] = link_ready_at(link, cycle);

      settle();
      for (int port = 0; port < 4; port++) begin
        if (gap[port] > 0)
          gap[port]--;
        else if (in_valid[port] && in_ready[port] === 1'b1) begin
          sent_count[port]++;
          if (sent_count[port] % 7 == 3)
            gap[port] = 1 + port;
        end
      end
      for (int link = 0; link < 4; link++)
        if (link_valid[link] === 1'b1 && link_ready[link]) begin
          $fdisplay(file, "link %0d event %0d %08h", link, received[link], link_data[32 * link +: 32]);
          received[link]++;
        end else if ($isunknown(link_valid[link])) begin
          if (errors < 10)
            $display("FAIL link%0d_valid unknown in cycle %0d", link, cycle);
          errors++;
        end
      quiet = busy ? 0 : quiet + 1;
    end
    in_valid = 4'd0;
  endtask

  // COUNTER READS
  // The drop, transfer and unrouted counters are read at fixed cycles during the traffic and twice after
  // it, and every value goes to the events file, so that the counter logic is compared with the RTL run.
  bit traffic_done = 1'b0;

  task automatic read_counters(string when);
    logic [31:0] rdata;
    logic        error;
    for (int link = 0; link < 4; link++)
      for (int offset = 0; offset < 8; offset += 4) begin
        ahb_read(16'h8000 + 16'h0100 * link + 16'(offset), rdata, error);
        $fdisplay(file, "counter %s cycle %0d link %0d offset %0d value %08h error %b", when, cycle, link, offset, rdata, error);
      end
    for (int port = 0; port < 4; port++) begin
      ahb_read(16'hC020 + 16'(4 * port), rdata, error);
      $fdisplay(file, "counter %s cycle %0d port %0d unrouted value %08h error %b", when, cycle, port, rdata, error);
    end
  endtask

  task automatic read_during_traffic();
    while (!traffic_done) begin
      wait_cycles(29);
      if (!traffic_done)
        read_counters("traffic");
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic        error;
    if (!$value$plusargs("events_file=%s", events_file))
      $fatal(1, "+events_file names the file of outbound events");
    file = $fopen(events_file, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", events_file);

    // The cycles after the release count from the next rising edge, so that every run starts its
    // traffic in the same cycle whatever its input delay.
    #1 rst_n = 1'b0;
    wait_cycles(6);
    @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    @(posedge clk);
    wait_cycles(8);
    watch_outputs = 1'b1;

    load_tables();
    ahb_write(PORT_ENABLE, 32'h0000_000F);
    ahb_read(TIME_NOW, rdata, error);
    time_base = rdata[11:0];
    time_read_at = cycle;
    $display("TIME_NOW %03h read in cycle %0d", time_base, time_read_at);
    fork
      begin
        run_traffic();
        traffic_done = 1'b1;
      end
      read_during_traffic();
    join
    read_counters("drained");
    read_counters("again");
    $fclose(file);

    for (int link = 0; link < 4; link++)
      $display("link %0d: %0d events out", link, received[link]);
    if (received[0] + received[1] + received[2] + received[3] == 0) begin
      $display("FAIL no event left the fabric");
      errors++;
    end
    errors += port_errors;
    if (errors == 0)
      $display("WORKLOAD DONE");
    else
      $error("WORKLOAD FAIL: %0d errors", errors);
    $finish;
  end

endmodule
