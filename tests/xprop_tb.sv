// Four-state check that reset leaves no control output of the fabric unknown.
`timescale 1ns/1ps
module xprop_tb;

`include "barito_er_harness.svh"

  localparam RESET_CYCLES = 8;
  localparam AFTER_CYCLES = 64;

  logic [15:0] read_addresses [3] = '{16'hC000, 16'hC004, 16'hC018};   // PORT_ENABLE, TIME_NOW, BIST_STATUS
  int  errors = 0;
  bit  in_reset = 1'b1;
  bit  judged = 1'b0;

  function automatic string unknown_controls();
    string names;
    names = "";
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(in_ready[port]))
        names = {names, $sformatf(" in%0d_ready", port)};
      if ($isunknown(link_valid[port]))
        names = {names, $sformatf(" link%0d_valid", port)};
      else if (link_valid[port] && $isunknown(link_data[32 * port +: 32]))
        names = {names, $sformatf(" link%0d_data", port)};
    end
    if ($isunknown(ahb_hreadyout))
      names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))
      names = {names, " ahb_hresp"};
    if ($isunknown(bist_done))
      names = {names, " bist_done"};
    if ($isunknown(bist_fail))
      names = {names, " bist_fail"};
    return names;
  endfunction

  // EVERY CYCLE
  // From the first falling edge in reset on, the control outputs are known, and in reset they hold
  // their reset values. Link data is judged only while its valid is high.
  always @(negedge clk) begin
    if (judged) begin
      string unknown;
      unknown = unknown_controls();
      if (unknown != "") begin
        if (errors < 10)
          $display("FAIL cycle %0d%s: unknown%s", cycle, in_reset ? " (in reset)" : "", unknown);
        errors++;
      end else if (in_reset && (in_ready !== 4'd0 || link_valid !== 4'd0 || ahb_hreadyout !== 1'b0 ||
                                ahb_hresp !== 1'b1 || bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
        if (errors < 10)
          $display("FAIL cycle %0d in reset: in_ready %b link_valid %b hreadyout %b hresp %b bist_done %b bist_fail %b",
                   cycle, in_ready, link_valid, ahb_hreadyout, ahb_hresp, bist_done, bist_fail);
        errors++;
      end
    end
  end

  // SEQUENCE
  // +no_reset leaves rst_n high from the start, which must fail.
  initial begin
    logic [31:0] rdata;
    logic        error;
    // A fall at time zero could be missed by the reset processes, so it comes 1 ns later.
    #1;
    if (!$test$plusargs("no_reset"))
      rst_n = 1'b0;
    // The synchronizers take the reset at the fourth rising edge at which rst_n is low, so the outputs
    // are judged from the falling edge after it.
    repeat (4) @(posedge clk);
    @(negedge clk);
    judged = 1'b1;
    wait_cycles(RESET_CYCLES - 4);
    @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    wait_cycles(AFTER_CYCLES);

    // A read returns known data once the fabric runs.
    foreach (read_addresses[index]) begin
      ahb_read(read_addresses[index], rdata, error);
      if ($isunknown({rdata, error})) begin
        $display("FAIL read of %04h returned %h with hresp %b", read_addresses[index], rdata, error);
        errors++;
      end
    end
    wait_cycles(4);

    if (errors == 0)
      $display("XPROP PASS: control outputs known from the first cycle in reset to %0d cycles after release", AFTER_CYCLES);
    else
      $error("XPROP FAIL: %0d cycles with unknown or wrong control outputs", errors);
    $finish;
  end

endmodule
