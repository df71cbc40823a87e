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

  // SHIFT
  // Every chain is sampled and then driven at the falling edge, so the bit driven before rising edge n
  // leaves a chain of L flops before the falling edge n + L.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
    #(PERIOD / 2);
    while (sent[0].size() < cycles) begin
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        seen[chain].push_back(scan_out[chain]);
        value = step(chain);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
    end
    clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);
    check();
    $finish;
  end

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
      for (int index = length[chain]; index < seen[chain].size(); index++) begin
        if (seen[chain][index] !== (sent[chain][index - length[chain]] ^ invert[chain])) begin
          if (mismatches == 0)
            first_mismatch = index;
          mismatches++;
        end
      end
      if (first_known == length[chain] && mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits arrived intact", chain, length[chain],
                 seen[chain].size() - length[chain]);
      end else begin
        $display("FAIL chain %0d: expected %0d flops, first known bit after %0d shifts, %0d of %0d bits wrong from shift %0d",
                 chain, length[chain], first_known, mismatches, seen[chain].size() - length[chain], first_mismatch);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
  endtask

endmodule
