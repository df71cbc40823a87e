// Shifts a pseudo-random pattern through every scan chain of the assembled netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 10;
  localparam real PERIOD = 40.0;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          test_mode = 1'b1;
  reg          scan_en = 1'b1;
  reg  [9:0]   scan_in = 10'd0;
  wire [9:0]   scan_out;

  wire [3:0]   in_ready;
  wire [3:0]   link_valid;
  wire [127:0] link_data;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         bist_done;
  wire         bist_fail;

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
    .link0_data    (link_data[31:0]),
    .link0_ready   (1'b0),
    .link1_valid   (link_valid[1]),
    .link1_data    (link_data[63:32]),
    .link1_ready   (1'b0),
    .link2_valid   (link_valid[2]),
    .link2_data    (link_data[95:64]),
    .link2_ready   (1'b0),
    .link3_valid   (link_valid[3]),
    .link3_data    (link_data[127:96]),
    .link3_ready   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .time_sync     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The fabric's reset for the SRAM models, which tell a reset from the BIST controller's exit by it.
  barito_sram_reset_view sram_reset_view (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode)
  );

  // EXPECTED CHAINS
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          longest;
  int          cycles;
  int          errors = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + 64;
  end

  // PATTERN
  // Each chain gets its own 31-bit LFSR, so a chain joined to the wrong pins shows as a mismatch.
  bit [30:0]   lfsr [CHAINS];
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];

  function automatic bit step(int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // PORT TIMING
  // An untimed run drives and samples at the falling edge. A timed run gives the mean clock arrival at
  // the registers (+clock_latency_ns) and drives the test pins +input_delay_ns after it, within the
  // shift constraints' 10 ns input delay, and samples scan_out 10 ns before the next arrival.
  localparam real OUTPUT_DELAY = 10.0;
  localparam real CLOCK_START = 100.0;
  bit          timed;
  real         clock_latency;
  real         input_delay;

  // CAPTURE
  // With +capture_file, scan_en is low for the one clock after the checked shift, and the bits that
  // leave each chain after that capture are written to the file, for comparison with another run.
  string       capture_file;
  bit          capture;
  int          capture_at;
  int          total;

  task automatic drive(int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      value = step(chain);
      scan_in[chain] = value;
      sent[chain].push_back(value);
    end
    scan_en = !(capture && index == capture_at);
  endtask

  task automatic sample();
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);
  endtask

  // SHIFT
  // Every chain is sampled and then driven at the falling edge, so the bit driven before rising edge n
  // leaves a chain of L flops before the falling edge n + L. A timed run keeps the same counts, so the
  // first bit is driven before the clock starts.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
    timed = $value$plusargs("clock_latency_ns=%f", clock_latency);
    if (timed && (!$value$plusargs("input_delay_ns=%f", input_delay) || input_delay < 0.0 ||
                  clock_latency + input_delay >= PERIOD / 2))
      $fatal(1, "a timed run needs +input_delay_ns within the first half of the cycle");
    capture = $value$plusargs("capture_file=%s", capture_file);
    #0;
    capture_at = cycles;
    total = capture ? cycles + longest + 1 : cycles;
    if (!timed) begin
      #(PERIOD / 2);
      while (sent[0].size() < total) begin
        clk = 1'b0;
        sample();
        drive(sent[0].size());
        #(PERIOD / 2);
        clk = 1'b1;
        #(PERIOD / 2);
      end
      clk = 1'b0;
      sample();
    end else begin
      sample();
      drive(0);
      #(CLOCK_START);
      while (sent[0].size() < total) begin
        clk = 1'b1;
        #(clock_latency + input_delay);
        drive(sent[0].size());
        #(PERIOD / 2 - clock_latency - input_delay);
        clk = 1'b0;
        #(clock_latency + PERIOD / 2 - OUTPUT_DELAY);
        sample();
        #(OUTPUT_DELAY - clock_latency);
      end
      clk = 1'b1;
      #(clock_latency + PERIOD - OUTPUT_DELAY);
      sample();
    end
    check();
    if (capture)
      write_capture();
    $finish;
  end

  task automatic write_capture();
    int file;
    file = $fopen(capture_file, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", capture_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string bits;
      int    known;
      bits = "";
      known = 0;
      for (int index = capture_at + 1; index < capture_at + 1 + length[chain]; index++) begin
        bits = {bits, $isunknown(seen[chain][index]) ? "x" : (seen[chain][index] ? "1" : "0")};
        known += !$isunknown(seen[chain][index]);
      end
      $fdisplay(file, "chain %0d %s", chain, bits);
      $display("chain %0d: %0d captured bits shifted out, %0d known", chain, length[chain], known);
    end
    $fclose(file);
  endtask

  // CHECK
  // The flops start unknown and nothing resets them in shift, so the first known bit marks the length.
  task automatic check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      int first_mismatch;
      first_known = -1;
      for (int index = 0; index < seen[chain].size() && first_known < 0; index++)
        if (!$isunknown(seen[chain][index]))
          first_known = index;
      mismatches = 0;
      first_mismatch = -1;
      for (int index = length[chain]; index <= capture_at; index++) begin
        if (seen[chain][index] !== (sent[chain][index - length[chain]] ^ invert[chain])) begin
          if (mismatches == 0)
            first_mismatch = index;
          mismatches++;
        end
      end
      if (first_known == length[chain] && mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits arrived intact", chain, length[chain],
                 capture_at + 1 - length[chain]);
      end else begin
        $display("FAIL chain %0d: expected %0d flops, first known bit after %0d shifts, %0d of %0d bits wrong from shift %0d",
                 chain, length[chain], first_known, mismatches, capture_at + 1 - length[chain], first_mismatch);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
  endtask

endmodule
