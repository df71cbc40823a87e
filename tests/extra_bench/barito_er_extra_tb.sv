`timescale 1ns/1ps

module barito_er_extra_tb;
  import barito_model::*;

  // CLOCK AND CYCLE COUNT

  real    period_ns = 8.0;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;                // index of the cycle that ends at the next rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  logic        time_sync = 1'b0;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  wire  [3:0]  in_ready;
  wire  [3:0]  link_valid;
  wire  [31:0] link_data [4];
  wire  [9:0]  scan_out;

  barito_er dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_valid     (1'b0),
    .in0_data      (32'd0),
    .in0_ready     (in_ready[0]),
    .in1_valid     (1'b0),
    .in1_data      (32'd0),
    .in1_ready     (in_ready[1]),
    .in2_valid     (1'b0),
    .in2_data      (32'd0),
    .in2_ready     (in_ready[2]),
    .in3_valid     (1'b0),
    .in3_data      (32'd0),
    .in3_ready     (in_ready[3]),
    .link0_valid   (link_valid[0]),
    .link0_data    (link_data[0]),
    .link0_ready   (1'b1),
    .link1_valid   (link_valid[1]),
    .link1_data    (link_data[1]),
    .link1_ready   (1'b1),
    .link2_valid   (link_valid[2]),
    .link2_data    (link_data[2]),
    .link2_ready   (1'b1),
    .link3_valid   (link_valid[3]),
    .link3_data    (link_data[3]),
    .link3_ready   (1'b1),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .time_sync     (time_sync),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // CHECKS

  int     errors = 0;
  string  case_name = "setup";
  longint watchdog_limit = 50000;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL in case %s at cycle %0d: %s", case_name, cycle, message);
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail("watchdog: the case did not finish");
      $finish;
    end
  end

  // WAFER TIME

  // The reference model's time base steps at every edge with the time_sync level and TIME_PRESET
  // of the cycle that ends there, so it holds the time of the current cycle.
  time_base    wafer_time = new();
  logic [11:0] preset_written = 12'd0;
  bit          time_followed = 1'b0;

  always @(posedge clk) begin
    if (time_followed) wafer_time.step(time_sync, preset_written);
  end

  // AHB-LITE MASTER

  // One transfer at a time, driven and sampled at the falling edge, with ahb_hready taken from the
  // slave. Every access must end within 16 cycles of its address phase (Barito-ER interface,
  // section AHB-Lite slave).
  longint address_cycle;
  longint end_cycle;
  event   address_taken;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit refused);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    while (hreadyout !== 1'b1) @(negedge clk);
    address_cycle = cycle;
    -> address_taken;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      if (cycle - address_cycle > AHB_MAX_CYCLES) begin
        fail($sformatf("transfer at %h still waits %0d cycles after its address phase", address, AHB_MAX_CYCLES));
        break;
      end
      @(negedge clk);
    end
    end_cycle = cycle;
    rdata = hrdata;
    refused = hresp;
    if (write && !refused && address == top_reg_address(TOP_TIME_PRESET)) preset_written = data[11:0];
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b1, address, data, rdata, refused);
    if (refused) fail($sformatf("write of %s answered ERROR", what));
  endtask

  // Only the bits that the register defines are compared.
  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, address, 32'd0, rdata, refused);
    if (refused) fail($sformatf("read of %s answered ERROR", what));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, rdata & mask, expected & mask));
  endtask

  // SEQUENCES

  task automatic cycles(input int number);
    repeat (number) @(negedge clk);
  endtask

  // After the release the slave ends an ERROR response in the second cycle, and then an idle bus
  // gets OKAY (Barito-ER interface, section AHB-Lite slave). Ports are disabled, links idle and
  // bist_done low after a reset (Barito-ER specification, section Reset).
  task automatic reset_fabric();
    @(negedge clk);
    rst_n = 1'b0;
    time_followed = 1'b0;
    preset_written = 12'd0;
    cycles(4);
    rst_n = 1'b1;
    while (hreadyout !== 1'b1) @(negedge clk);
    if (hresp !== 1'b1) fail("no ERROR cycle after the reset release");
    @(negedge clk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave not idle after the reset release");
    if (in_ready !== 4'h0 || link_valid !== 4'h0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("ports not idle after the reset release");
  endtask

  // The model starts from a read of TIME_NOW, with TIME_DIV at zero and no correction running.
  task automatic follow_time();
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, top_reg_address(TOP_TIME_NOW), 32'd0, rdata, refused);
    if (refused) fail("read of TIME_NOW answered ERROR");
    wafer_time.clear();
    wafer_time.now = rdata[11:0];
    wafer_time.wafer = rdata[11:0];
    time_followed = 1'b1;
  endtask

  task automatic check_time(input string when);
    logic [31:0] rdata;
    bit refused;
    transfer(1'b0, top_reg_address(TOP_TIME_NOW), 32'd0, rdata, refused);
    if (rdata[11:0] !== wafer_time.now)
      fail($sformatf("TIME_NOW %h %s, the model has %h", rdata[11:0], when, wafer_time.now));
    transfer(1'b0, top_reg_address(TOP_TIME_ERROR), 32'd0, rdata, refused);
    if (signed_12(rdata[11:0]) != wafer_time.error)
      fail($sformatf("TIME_ERROR %0d %s, the model has %0d", signed_12(rdata[11:0]), when, wafer_time.error));
  endtask

  // CASE PRESET_KEPT

  // TIME_PRESET is a read-write register holding the wafer time at the next time_sync (Barito-ER
  // interface, section Address map), so writes to the other top registers leave it as written.
  // "When time_sync is high in cycle t, the fabric takes TIME_PRESET as the wafer time of cycle t"
  // (Barito-ER specification, section Wafer time base), and TIME_NOW and TIME_ERROR read the value
  // of the cycle in which the data phase ends.
  task automatic case_preset_kept();
    logic [11:0] preset = 12'h5A3;
    logic [11:0] target;

    write_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, "TIME_PRESET");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after its write");

    write_word(top_reg_address(TOP_PORT_ENABLE), 32'd0, "PORT_ENABLE");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a PORT_ENABLE write");

    write_word(top_reg_address(TOP_TIME_DIV), 32'h0000_0003, "TIME_DIV");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a TIME_DIV write");
    expect_word(top_reg_address(TOP_TIME_DIV), 32'h0000_0003, 32'hFFFF, "TIME_DIV after its write");

    write_word(top_reg_address(TOP_BIST_CTRL), 32'd0, "BIST_CTRL with bit 0 clear");
    expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF, "TIME_PRESET after a BIST_CTRL write");

    for (int port = 0; port < 4; port++) begin
      write_word(top_reg_address(TOP_UNROUTED + 4 * port), 32'(12'h0F0 + port), $sformatf("UNROUTED[%0d]", port));
      expect_word(top_reg_address(TOP_TIME_PRESET), {20'd0, preset}, 32'h0FFF,
                  $sformatf("TIME_PRESET after an UNROUTED[%0d] write", port));
    end
    expect_word(top_reg_address(TOP_BIST_STATUS), 32'd0, 32'h0FFF_0007, "BIST_STATUS after a BIST_CTRL write of 0");

    // Back to one tick a cycle. A new TIME_DIV takes effect after the next tick.
    write_word(top_reg_address(TOP_TIME_DIV), 32'd0, "TIME_DIV");
    cycles(8);

    // Correction of 40 ticks
    // An UNROUTED write lies between the preset and time_sync. Its data is ignored (Barito-ER
    // interface, section Counters), so zero serves.
    follow_time();
    target = wafer_time.now + 12'd40 + 12'd30;
    write_word(top_reg_address(TOP_TIME_PRESET), {20'd0, target}, "TIME_PRESET");
    write_word(top_reg_address(TOP_UNROUTED), 32'd0, "UNROUTED[0]");
    while (wafer_time.now != target - 12'd40) @(negedge clk);
    time_sync = 1'b1;
    @(negedge clk);
    time_sync = 1'b0;
    check_time("while the correction runs");
    cycles(40);
    check_time("after the correction");
    if (wafer_time.error != 0) fail("the correction did not end within 40 cycles");
  endtask

  // CASE BIST_DRAIN

  // A run waits until the fabric is empty and "no table access in progress", and "the condition
  // must hold for eight consecutive cycles" (Barito-ER specification, section BIST). bist_start
  // refuses only a table access "whose first data-phase cycle it meets" (same, section AHB-Lite
  // slave), so a translation read that it meets later is served, and it is in progress at least up
  // to the last wait state of its data phase and at most up to the cycle in which that ends. The
  // run then ends as one requested in that cycle on an empty fabric would.
  localparam int RUN_CYCLES = 10259;          // end of the BIST_CTRL write to bist_done, as run bist counts it
  localparam int RUN_LIMIT = 20000;

  task automatic wait_done(input longint request, output longint done);
    while (bist_done !== 1'b1 && cycle < request + RUN_LIMIT) @(negedge clk);
    done = bist_done === 1'b1 ? cycle : -1;
    if (done < 0) fail("no bist_done within 20,000 cycles of the request");
    if (bist_fail !== 1'b0) fail("bist_fail after a clean run");
  endtask

  task automatic pulse_bist_start(output longint request);
    @(negedge clk);
    bist_start = 1'b1;
    request = cycle;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic bist_after_read(input int delay, input longint run);
    logic [15:0] address = synapse_address(1, 2 * 'h1A6);
    logic [31:0] word = 32'h6C39_93C6;
    logic [31:0] rdata;
    bit          refused;
    longint      request;
    longint      done;
    longint      earliest;
    longint      latest;

    reset_fabric();
    write_word(address, word, "translation word");
    fork
      transfer(1'b0, address, 32'd0, rdata, refused);
      begin
        @(address_taken);
        repeat (delay - 1) @(negedge clk);
        pulse_bist_start(request);
      end
    join
    if (refused) fail($sformatf("translation read answered ERROR with bist_start %0d cycles after it", delay));
    else if (rdata !== word) fail($sformatf("translation read returns %h, expected %h", rdata, word));

    wait_done(request, done);
    earliest = (end_cycle - 1 > request ? end_cycle - 1 : request) + run;
    latest = (end_cycle > request ? end_cycle : request) + run;
    if (done < earliest || done > latest)
      fail($sformatf("bist_done at cycle %0d, expected %0d to %0d (read from %0d to %0d, bist_start at %0d)",
                     done, earliest, latest, address_cycle, end_cycle, request));
  endtask

  task automatic case_bist_drain();
    logic [31:0] rdata;
    bit          refused;
    longint      request;
    longint      done;
    longint      run;

    transfer(1'b1, top_reg_address(TOP_BIST_CTRL), 32'd1, rdata, refused);
    wait_done(end_cycle, done);
    if (done - end_cycle != RUN_CYCLES)
      fail($sformatf("a run from BIST_CTRL takes %0d cycles, expected %0d", done - end_cycle, RUN_CYCLES));

    // Reference run from bist_start
    reset_fabric();
    pulse_bist_start(request);
    wait_done(request, done);
    run = done - request;

    bist_after_read(2, run);
    bist_after_read(3, run);
  endtask

  // CASE READ_DATA

  // The slave is AHB-Lite (Barito-ER interface, section AHB-Lite slave), so ahb_hrdata is defined
  // in the last cycle of a read data phase and nowhere else, and only there is it checked. Each
  // read follows a transfer of another kind, with the values that the address map gives.
  task automatic case_read_data();
    logic [15:0] route = routing_address(2, 'h0B7);
    logic [15:0] synapse = synapse_address(3, 2 * 'h0C5);

    write_word(route, 32'h0000_C3A5, "routing entry");
    write_word(synapse, 32'hF00D_5EED, "translation word");
    write_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC, "TIME_PRESET");

    expect_word(synapse, 32'hF00D_5EED, 32'hFFFF_FFFF, "translation word");
    expect_word(top_reg_address(TOP_TIME_PRESET), 32'h0000_0ABC, 32'h0FFF, "TIME_PRESET after a translation read");
    expect_word(route, 32'h0000_C3A5, 32'hFFFF_FFFF, "routing entry after a top read");
    expect_word(synapse, 32'hF00D_5EED, 32'hFFFF_FFFF, "translation word after a routing read");
    write_word(link_reg_address(3, LINK_SENT), 32'hFFFF_FFFF, "SENT of link 3");
    expect_word(route, 32'h0000_C3A5, 32'hFFFF_FFFF, "routing entry after a link register write");
    write_word(link_reg_address(0, LINK_LATE_DROPS), 32'd0, "LATE_DROPS of link 0");
    expect_word(top_reg_address(TOP_BIST_CTRL), 32'd0, 32'hFFFF_FFFF, "BIST_CTRL after a link register write");
    expect_word(link_reg_address(3, LINK_QUEUE_LEVEL), 32'd0, 32'hFFFF_FFFF, "QUEUE_LEVEL of link 3");
    write_word(synapse, 32'h1234_8765, "translation word");
    expect_word(link_reg_address(3, LINK_SENT), 32'd0, 32'hFFFF_FFFF, "SENT of link 3 after a table write");
    expect_word(synapse, 32'h1234_8765, 32'hFFFF_FFFF, "translation word after a link register read");
  endtask

  // MAIN

  initial begin
    string selected;
    if (!$value$plusargs("case=%s", selected)) selected = "preset_kept";
    case_name = selected;
    reset_fabric();
    case (selected)
      "preset_kept": case_preset_kept();
      "bist_drain": case_bist_drain();
      "read_data": case_read_data();
      default: fail({"no case ", selected});
    endcase
    cycles(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
