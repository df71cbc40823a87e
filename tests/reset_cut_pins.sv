// Pin log and window check of one SRAM macro, for the reset cut bench.
`timescale 1ns/1ps
module reset_cut_pins #(
  parameter WIDTH = 16
) (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input [8:0]       A_ADDR,
  input [WIDTH-1:0] A_DIN,
  input [WIDTH-1:0] A_BM
);

  // LIMITS
  // Each pin bit and edge takes this macro's own setup and hold from the corner's SDF. The partition's
  // file names its macros within the partition. Pins are numbered in the order of pin_names.
  localparam int PINS = 6;

  string pin_names [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"};
  int    pin_widths [PINS] = '{1, 1, 1, 9, WIDTH, WIDTH};
  string macro;
  real   setup_limit [PINS][32][2];         // pin, bit, rise or fall
  real   hold_limit [PINS][32][2];

  initial begin
    string file_name;
    string own_name;
    string listed;
    string pin;
    string direction;
    string kind;
    int    bit_index;
    int    pin_index;
    real   value;
    int    file;
    int    count;
    // scope reset_cut_tb.dut.NAME.u_pins
    macro = $sformatf("%m");
    macro = macro.substr(0, macro.len() - 8);
    own_name = macro.substr(17, macro.len() - 1);
    if (own_name.substr(0, 5) == "u_link")
      own_name = own_name.substr(8, own_name.len() - 1);
    if (!$value$plusargs("sram_windows=%s", file_name))
      $fatal(1, "%m: +sram_windows names the file of pin limits");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "%m: cannot read %s", file_name);
    count = 0;
    while ($fscanf(file, "%s %s %d %s %s %f", listed, pin, bit_index, direction, kind, value) == 6) begin
      if (listed != own_name)
        continue;
      pin_index = -1;
      foreach (pin_names[index])
        if (pin_names[index] == pin)
          pin_index = index;
      if (pin_index < 0 || bit_index >= pin_widths[pin_index])
        $fatal(1, "%m: %s gives a limit of %s bit %0d", file_name, pin, bit_index);
      if (kind == "setup")
        setup_limit[pin_index][bit_index][direction == "fall"] = value;
      else
        hold_limit[pin_index][bit_index][direction == "fall"] = value;
      count++;
    end
    $fclose(file);
    if (count != 4 * (3 + 9 + 2 * WIDTH))
      $fatal(1, "%m: %s gives %0d limits of %s, not %0d", file_name, count, own_name, 4 * (3 + 9 + 2 * WIDTH));
  end

  // PIN LOG
  // The bench opens the log from each cut to the comparison of the contents, so that a violation can
  // be matched to the pin that changed at its time.
  task automatic log_pin(int pin, logic [31:0] value);
    if (reset_cut_tb.pin_log)
      $display("PIN %0.3f %s %s %h", $realtime, macro, pin_names[pin], value);
  endtask

  // WINDOW CHECK
  // The simulator was seen to miss a hold violation of A_WEN when A_MEN fell soon after it, so every
  // change is checked here again. An unknown condition counts as true.
  real edge_time = -1.0;
  bit  men_at_edge;
  bit  access_at_edge;
  bit  write_at_edge;
  real last_change [PINS][32][2];

  initial
    foreach (last_change[pin, index, fall])
      last_change[pin][index][fall] = -1.0e9;

  function automatic bit guarded(int pin, bit men, bit access, bit write);
    case (pin)
      0: return 1'b1;
      1, 2: return men;
      4: return write;
      default: return access;
    endcase
  endfunction

  function automatic void report(int pin, int index, int fall, string side, real change);
    $display("WINDOW %0.3f %s %s %0d %s %s edge %0.3f limits %0.4f %0.4f", change, macro, pin_names[pin], index,
             fall ? "fall" : "rise", side, edge_time, setup_limit[pin][index][fall], hold_limit[pin][index][fall]);
  endfunction

  // A change of several bits at once is reported once, at its first bit in a window.
  task automatic check_change(int pin, logic [31:0] was, logic [31:0] now);
    bit  men;
    bit  access;
    bit  write;
    bit  guard;
    bit  reported;
    real since;
    men = A_MEN !== 1'b0;
    access = men && (A_WEN !== 1'b0 || A_REN !== 1'b0);
    write = men && A_WEN !== 1'b0;
    guard = edge_time >= 0.0 && (guarded(pin, men_at_edge, access_at_edge, write_at_edge) || guarded(pin, men, access, write));
    since = $realtime - edge_time;
    reported = 1'b0;
    for (int index = 0; index < pin_widths[pin]; index++) begin
      if (now[index] === was[index])
        continue;
      for (int fall = 0; fall < 2; fall++) begin
        if (fall == 0 && now[index] === 1'b0 || fall == 1 && now[index] === 1'b1)
          continue;
        last_change[pin][index][fall] = $realtime;
        if (guard && !reported && since < hold_limit[pin][index][fall] && since > -setup_limit[pin][index][fall]) begin
          report(pin, index, fall, "after", $realtime);
          reported = 1'b1;
        end
      end
    end
  endtask

  // Only the enables have setup limits above zero, so only they can meet one before the edge.
  // Until the power-up reset is taken, at the fourth edge, the registers and so the pins are unknown,
  // so unknown pins are reported from the first edge with a known enable on.
  bit enable_known = 1'b0;

  always @(posedge A_CLK) begin
    edge_time = $realtime;
    enable_known |= !$isunknown(A_MEN);
    men_at_edge = A_MEN !== 1'b0;
    access_at_edge = men_at_edge && (A_WEN !== 1'b0 || A_REN !== 1'b0);
    write_at_edge = men_at_edge && A_WEN !== 1'b0;
    for (int pin = 0; pin < 3; pin++)
      for (int fall = 0; fall < 2; fall++)
        if (guarded(pin, men_at_edge, access_at_edge, write_at_edge) &&
            edge_time - last_change[pin][0][fall] < setup_limit[pin][0][fall])
          report(pin, 0, fall, "before", last_change[pin][0][fall]);
    if (enable_known && access_at_edge && ($isunknown({A_MEN, A_WEN, A_REN, A_ADDR, A_BM}) || write_at_edge && $isunknown(A_DIN)))
      $display("UNKNOWN %0.3f %s pins unknown at an access", edge_time, macro);
  end

  logic             men_seen;
  logic             wen_seen;
  logic             ren_seen;
  logic [8:0]       addr_seen;
  logic [WIDTH-1:0] din_seen;
  logic [WIDTH-1:0] bm_seen;

  always @(A_MEN) begin
    log_pin(0, A_MEN);
    check_change(0, men_seen, A_MEN);
    men_seen = A_MEN;
  end

  always @(A_WEN) begin
    log_pin(1, A_WEN);
    check_change(1, wen_seen, A_WEN);
    wen_seen = A_WEN;
  end

  always @(A_REN) begin
    log_pin(2, A_REN);
    check_change(2, ren_seen, A_REN);
    ren_seen = A_REN;
  end

  always @(A_ADDR) begin
    log_pin(3, A_ADDR);
    check_change(3, addr_seen, A_ADDR);
    addr_seen = A_ADDR;
  end

  always @(A_DIN) begin
    log_pin(4, A_DIN);
    check_change(4, din_seen, A_DIN);
    din_seen = A_DIN;
  end

  always @(A_BM) begin
    log_pin(5, A_BM);
    check_change(5, bm_seen, A_BM);
    bm_seen = A_BM;
  end

endmodule
