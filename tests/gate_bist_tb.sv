// Memory BIST run on the assembled netlist, started once from the pin and once over AHB.
`timescale 1ns/1ps
module gate_bist_tb;

`include "barito_er_harness.svh"

  localparam int CYCLE_LIMIT = 20000;
  localparam logic [15:0] BIST_CTRL = 16'hC014;
  localparam logic [15:0] BIST_STATUS = 16'hC018;

  int errors = 0;

  function automatic string macro_name(int index);
    if (index < 4)
      return $sformatf("u_input%0d.u_route.u_macro", index);
    return $sformatf("u_link%0d.u_xlat%0d.u_macro", (index - 4) / 2, (index - 4) % 2);
  endfunction

  function automatic string macro_list(logic [11:0] bits);
    string names;
    names = "";
    for (int index = 0; index < 12; index++)
      if (bits[index])
        names = {names, names == "" ? "" : " ", macro_name(index)};
    return names == "" ? "none" : names;
  endfunction

  // FAULT
  // The SRAM models arm a fault in the macro that first takes a functional write of the marker given
  // to them, so the marker goes to a word of the macro named by +fault_macro. The run must then fail.
  task automatic place_fault(int index, logic [15:0] marker);
    logic [15:0] addr;
    if (index < 4)
      addr = 16'h0000 + 16'h0800 * index + 16'h001C;
    else
      addr = 16'h4000 + 16'h1000 * ((index - 4) / 2) + 4 * (512 * ((index - 4) % 2) + 7);
    ahb_write(addr, {16'h0000, marker});
    $display("fault marker %04h written at %04h for %s", marker, addr, macro_name(index));
  endtask

  // RUN
  task automatic bist_run(string source);
    longint      started;
    logic [31:0] status;
    logic        error;
    if (source == "pin") begin
      step();
      bist_start = 1'b1;
      started = cycle + 1;
      step();
      bist_start = 1'b0;
    end else begin
      ahb_write(BIST_CTRL, 32'd1);
      started = cycle + 1;
    end

    // bist_done of an earlier run falls at the start.
    settle();
    while (bist_done !== 1'b0 && cycle - started < 4) begin
      step();
      settle();
    end
    if (bist_done !== 1'b0) begin
      $display("FAIL run from %s: bist_done still %b %0d cycles after the start", source, bist_done, cycle - started);
      errors++;
      return;
    end
    while (bist_done !== 1'b1 && cycle - started < CYCLE_LIMIT) begin
      step();
      settle();
    end
    if (bist_done !== 1'b1) begin
      $display("FAIL run from %s: no bist_done within %0d cycles", source, CYCLE_LIMIT);
      errors++;
      return;
    end
    $display("run from %s: bist_done after %0d cycles (limit %0d), bist_fail %b", source, cycle - started,
             CYCLE_LIMIT, bist_fail);
    if (bist_fail !== 1'b0) begin
      $display("FAIL run from %s: bist_fail %b", source, bist_fail);
      errors++;
    end

    ahb_read(BIST_STATUS, status, error);
    $display("run from %s: BIST_STATUS %08h, failing macros: %s", source, status, macro_list(status[27:16]));
    if (error !== 1'b0 || status[2:0] !== 3'b010 || status[27:16] !== 12'd0) begin
      $display("FAIL run from %s: BIST_STATUS %08h with hresp %b, expected busy 0, done 1, no fail", source, status,
               error);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int          fault_macro;
    logic [15:0] marker;
    #1 rst_n = 1'b0;
    wait_cycles(6);
    @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    wait_cycles(8);
    watch_outputs = 1'b1;

    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      if (!$value$plusargs("sram_stuck1=%h", marker) && !$value$plusargs("sram_stuck0=%h", marker) &&
          !$value$plusargs("sram_short=%h", marker))
        $fatal(1, "+fault_macro needs the marker of an SRAM fault");
      place_fault(fault_macro, marker);
    end

    // A timed run may leave out the second start (+pin_only), which takes as long again.
    bist_run("pin");
    if (!$test$plusargs("pin_only")) begin
      wait_cycles(16);
      bist_run("BIST_CTRL");
    end

    errors += port_errors;
    if (errors == 0)
      $display("GATE BIST PASS");
    else
      $error("GATE BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
