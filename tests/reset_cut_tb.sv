// Timed run in which rst_n falls at points around an SRAM access, with the contents of every macro compared.
`timescale 1ns/1ps
module reset_cut_tb;

`include "barito_er_harness.svh"
`include "reset_cut_probes.svh"

  localparam logic [15:0] PORT_ENABLE = 16'hC000;
  localparam int MACROS = 12;
  localparam int WORDS = 512;
  localparam int CUT_CYCLES = 6;                    // from the cut to the comparison, past the fourth edge
  localparam int RELEASE_CYCLES = 5;                // from the release to the first access

  // SCENARIOS
  // a: routing entry 5 of port 0 written over AHB-Lite
  // b: lookup of label 37 (routing entry 9) at port 0
  // c: translation word 5 of the second SRAM of link 1 written over AHB-Lite
  // d: lookup of label 1042 (routing entry 260, word 9 of the second SRAM of link 1)
  localparam logic [15:0] ROUTE_ADDR = 16'h0014;
  localparam logic [15:0] XLAT_ADDR = 16'h5814;
  localparam logic [10:0] ROUTE_LABEL = 11'd37;
  localparam logic [10:0] XLAT_LABEL = 11'd1042;
  localparam int ROUTE_MACRO = 0;
  localparam int XLAT_MACRO = 4 + 2 * 1 + 1;

  string name [4] = '{"a", "b", "c", "d"};
  int    target_macro [4] = '{ROUTE_MACRO, ROUTE_MACRO, XLAT_MACRO, XLAT_MACRO};
  int    target_word [4] = '{5, 9, 5, 9};
  bit    target_write [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  function automatic string macro_name(int index);
    if (index < 4)
      return $sformatf("u_input%0d.u_route.u_macro", index);
    return $sformatf("u_link%0d.u_xlat%0d.u_macro", (index - 4) / 2, (index - 4) % 2);
  endfunction

  // CONTENTS
  // The bench reads and writes the models' arrays directly. Loading all 6,144 words over AHB-Lite
  // would take about 18,000 cycles, so only the words that the scenarios use are loaded that way.
  typedef logic [31:0] image_t [MACROS][WORDS];

  task automatic read_contents(output image_t image);
    for (int word = 0; word < WORDS; word++) begin
      image[0][word] = dut.\u_input0.u_route.u_macro .u_model.memory[word];
      image[1][word] = dut.\u_input1.u_route.u_macro .u_model.memory[word];
      image[2][word] = dut.\u_input2.u_route.u_macro .u_model.memory[word];
      image[3][word] = dut.\u_input3.u_route.u_macro .u_model.memory[word];
      image[4][word] = dut.u_link0.\u_xlat0.u_macro .u_model.memory[word];
      image[5][word] = dut.u_link0.\u_xlat1.u_macro .u_model.memory[word];
      image[6][word] = dut.u_link1.\u_xlat0.u_macro .u_model.memory[word];
      image[7][word] = dut.u_link1.\u_xlat1.u_macro .u_model.memory[word];
      image[8][word] = dut.u_link2.\u_xlat0.u_macro .u_model.memory[word];
      image[9][word] = dut.u_link2.\u_xlat1.u_macro .u_model.memory[word];
      image[10][word] = dut.u_link3.\u_xlat0.u_macro .u_model.memory[word];
      image[11][word] = dut.u_link3.\u_xlat1.u_macro .u_model.memory[word];
    end
  endtask

  task automatic write_contents(input image_t image);
    for (int word = 0; word < WORDS; word++) begin
      dut.\u_input0.u_route.u_macro .u_model.memory[word] = image[0][word][15:0];
      dut.\u_input1.u_route.u_macro .u_model.memory[word] = image[1][word][15:0];
      dut.\u_input2.u_route.u_macro .u_model.memory[word] = image[2][word][15:0];
      dut.\u_input3.u_route.u_macro .u_model.memory[word] = image[3][word][15:0];
      dut.u_link0.\u_xlat0.u_macro .u_model.memory[word] = image[4][word];
      dut.u_link0.\u_xlat1.u_macro .u_model.memory[word] = image[5][word];
      dut.u_link1.\u_xlat0.u_macro .u_model.memory[word] = image[6][word];
      dut.u_link1.\u_xlat1.u_macro .u_model.memory[word] = image[7][word];
      dut.u_link2.\u_xlat0.u_macro .u_model.memory[word] = image[8][word];
      dut.u_link2.\u_xlat1.u_macro .u_model.memory[word] = image[9][word];
      dut.u_link3.\u_xlat0.u_macro .u_model.memory[word] = image[10][word];
      dut.u_link3.\u_xlat1.u_macro .u_model.memory[word] = image[11][word];
    end
  endtask

  function automatic logic [31:0] preset_word(int macro, int word);
    logic [31:0] value;
    value = 32'(macro) * 32'h9E37_79B1 ^ 32'(word) * 32'h85EB_CA77;
    return macro < 4 ? {16'd0, value[31:16]} : value;
  endfunction

  task automatic load_tables();
    image_t image;
    for (int macro = 0; macro < MACROS; macro++)
      for (int word = 0; word < WORDS; word++)
        image[macro][word] = preset_word(macro, word);
    write_contents(image);

    // label 37 to link 3, label 1042 to link 1
    ahb_write(ROUTE_ADDR, 32'h0000_5A3C);
    ahb_write(16'h0000 + 16'(4 * 9), 32'h0000_0081);
    ahb_write(16'h0000 + 16'(4 * 260), 32'h0000_0200);
    ahb_write(XLAT_ADDR, 32'h1234_A5C3);
    ahb_write(16'h5000 + 16'(4 * (512 + 9)), 32'h0F0F_3C96);
  endtask

  // MACRO PINS
  // The two macros that the scenarios address are watched at their own pins, after the wires' delays.
  wire       route_clk = dut.\u_input0.u_route.u_macro .A_CLK;
  wire       route_men = dut.\u_input0.u_route.u_macro .A_MEN;
  wire       route_wen = dut.\u_input0.u_route.u_macro .A_WEN;
  wire       route_ren = dut.\u_input0.u_route.u_macro .A_REN;
  wire [8:0] route_addr = dut.\u_input0.u_route.u_macro .A_ADDR;
  wire       xlat_clk = dut.u_link1.\u_xlat1.u_macro .A_CLK;
  wire       xlat_men = dut.u_link1.\u_xlat1.u_macro .A_MEN;
  wire       xlat_wen = dut.u_link1.\u_xlat1.u_macro .A_WEN;
  wire       xlat_ren = dut.u_link1.\u_xlat1.u_macro .A_REN;
  wire [8:0] xlat_addr = dut.u_link1.\u_xlat1.u_macro .A_ADDR;

  real access_seen [4];

  always @(posedge route_clk)
    if (route_men === 1'b1) begin
      if (route_wen === 1'b1 && route_addr === 9'(target_word[0]) && access_seen[0] < 0.0)
        access_seen[0] = $realtime;
      if (route_wen === 1'b0 && route_ren === 1'b1 && route_addr === 9'(target_word[1]) && access_seen[1] < 0.0)
        access_seen[1] = $realtime;
    end

  always @(posedge xlat_clk)
    if (xlat_men === 1'b1) begin
      if (xlat_wen === 1'b1 && xlat_addr === 9'(target_word[2]) && access_seen[2] < 0.0)
        access_seen[2] = $realtime;
      if (xlat_wen === 1'b0 && xlat_ren === 1'b1 && xlat_addr === 9'(target_word[3]) && access_seen[3] < 0.0)
        access_seen[3] = $realtime;
    end

  // PIN LOG
  // Every violation at a macro is matched to the pin change that the log shows at its time.
  bit pin_log = 1'b0;

  bind RM_IHPSG13_1P_512x16_c2_bm_bist reset_cut_pins #(.WIDTH(16)) u_pins (.*);
  bind RM_IHPSG13_1P_512x32_c2_bm_bist reset_cut_pins #(.WIDTH(32)) u_pins (.*);

  // RESET SYNCHRONIZER
  // The first stage of the top's synchronizer is the one flop that may take rst_n inside its window.
  // Its changes at D from the cut on and its rising edges at CLK are kept for the point under way.
  real sync_setup;
  real sync_hold;
  real sync_margin;
  bit  sync_watch = 1'b0;
  real sync_changes [$];
  real sync_edges [$];
  bit  sync_unknown = 1'b0;
  int  sync_total = 0;

  always @(sync_d)
    if (sync_watch) begin
      sync_changes.push_back($realtime);
      sync_total++;
    end

  always @(posedge sync_clk)
    sync_edges.push_back($realtime);

  always @(sync_q)
    if ($isunknown(sync_q))
      sync_unknown = 1'b1;

  // A change at D within the flop's setup and hold limits of an edge at CLK, widened by the margin.
  function automatic bit sync_window_hit(output real change, output real edge_time);
    foreach (sync_changes[index])
      foreach (sync_edges[edge_index])
        if (sync_changes[index] >= sync_edges[edge_index] - sync_setup - sync_margin &&
            sync_changes[index] <= sync_edges[edge_index] + sync_hold + sync_margin) begin
          change = sync_changes[index];
          edge_time = sync_edges[edge_index];
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // ACCESSES
  // Every transfer is left to the reset, so none is checked for its response.
  task automatic event_in(logic [10:0] label);
    step();
    in_valid[0] = 1'b1;
    in_data[31:0] = {12'd1000, label, 2'd1, 7'd0};
    settle();
    while (in_ready[0] !== 1'b1) begin
      step();
      settle();
    end
    step();
    in_valid[0] = 1'b0;
  endtask

  task automatic access(int scenario, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    case (scenario)
      0: ahb_transfer(1'b1, ROUTE_ADDR, wdata, rdata, error);
      1: event_in(ROUTE_LABEL);
      2: ahb_transfer(1'b1, XLAT_ADDR, wdata, rdata, error);
      3: event_in(XLAT_LABEL);
    endcase
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    in_valid = 4'd0;
    in_data = 128'd0;
  endtask

  // POINT
  // rst_n rises half a period after the mean clock arrival, away from every register's edge. The access
  // starts one drive point later, and rst_n falls at its offset from the access edge measured by the
  // first run of the scenario. A negative offset is the time before that edge.
  real    access_delay [4];
  image_t contents_before;
  image_t contents_after;
  int     points [4];
  int     skipped [4];
  int     changed [4];

  task automatic release_reset();
    @(posedge clk);
    #(clock_latency + PERIOD / 2) rst_n = 1'b1;
    wait_cycles(RELEASE_CYCLES);
    bus_idle();
  endtask

  task automatic assert_reset();
    @(posedge clk);
    #(clock_latency + PERIOD / 2) rst_n = 1'b0;
  endtask

  task automatic run_point(int scenario, bit measure, real offset);
    real         started;
    real         cut;
    real         begun;
    real         edge_time;
    real         change;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          differences;
    int          edges;
    bit          skip;
    string       outcome;

    begun = $realtime;
    release_reset();
    if (scenario == 1 || scenario == 3)
      ahb_write(PORT_ENABLE, 32'h0000_0001);
    read_contents(contents_before);
    old_value = contents_before[target_macro[scenario]][target_word[scenario]];
    new_value = target_macro[scenario] < 4 ? {16'd0, ~old_value[15:0]} : ~old_value;
    sync_changes.delete();
    sync_edges.delete();
    sync_unknown = 1'b0;
    access_seen[scenario] = -1.0;

    step();
    started = $realtime;
    fork
      access(scenario, new_value);
    join_none
    if (measure) begin
      wait_cycles(16);
      assert_reset();
    end else begin
      #(started + access_delay[scenario] + offset - $realtime);
      rst_n = 1'b0;
    end
    cut = $realtime;
    sync_watch = 1'b1;
    pin_log = 1'b1;
    wait_cycles(2);
    disable fork;
    bus_idle();
    wait_cycles(CUT_CYCLES - 2);
    read_contents(contents_after);
    sync_watch = 1'b0;
    pin_log = 1'b0;

    // FIRST RUN
    if (measure) begin
      if (access_seen[scenario] < 0.0) begin
        $error("scenario %s: no access of word %0d at %s", name[scenario], target_word[scenario],
               macro_name(target_macro[scenario]));
        access_delay[scenario] = 0.0;
      end else begin
        access_delay[scenario] = access_seen[scenario] - started;
        edges = $rtoi($floor((access_delay[scenario] + clock_latency + input_delay) / PERIOD + 0.5));
        $display("scenario %s: the %s of word %0d reaches %s at the edge that ends cycle %0d (cycle 1 drives the access), A_CLK %0.3f ns after the bench's clock edge",
                 name[scenario], target_write[scenario] ? "write" : "read", target_word[scenario],
                 macro_name(target_macro[scenario]), edges - 1,
                 access_delay[scenario] + clock_latency + input_delay - edges * PERIOD);
      end
      if (target_write[scenario] && contents_after[target_macro[scenario]][target_word[scenario]] !== new_value)
        $error("scenario %s: the uncut write left word %0d at %h, not %h", name[scenario],
               target_word[scenario], contents_after[target_macro[scenario]][target_word[scenario]], new_value);
    end

    // SYNCHRONIZER WINDOW
    skip = 1'b0;
    if (sync_window_hit(change, edge_time)) begin
      skip = 1'b1;
      $display("SKIP scenario %s offset %0.3f ns: rst_n reaches D of the first synchronizer stage at %0.3f ns, %0.3f ns from its clock edge at %0.3f ns",
               name[scenario], offset, change, change - edge_time, edge_time);
    end else if (sync_unknown) begin
      $display("SYNC scenario %s offset %0.3f ns: the first synchronizer stage went unknown outside its window",
               name[scenario], offset);
    end

    // CONTENTS
    differences = 0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int word = 0; word < WORDS; word++) begin
        value = contents_after[macro][word];
        if (value === contents_before[macro][word])
          continue;
        if (target_write[scenario] && macro == target_macro[scenario] && word == target_word[scenario] &&
            value === new_value)
          continue;
        differences++;
        if (!skip && differences <= 8)
          $display("CHANGED scenario %s offset %0.3f ns: %s word %0d was %h, is %h", name[scenario], offset,
                   macro_name(macro), word, contents_before[macro][word], value);
      end
    if (target_write[scenario]) begin
      value = contents_after[target_macro[scenario]][target_word[scenario]];
      outcome = value === new_value ? "new" : value === old_value ? "old" : "neither";
    end else begin
      outcome = "read";
    end

    if (!measure) begin
      points[scenario]++;
      if (skip) begin
        skipped[scenario]++;
        write_contents(contents_before);
      end else if (differences != 0) begin
        changed[scenario]++;
      end
    end
    $display("POINT scenario %s offset %0.3f from %0.3f to %0.3f cut %0.3f entry %s changed %0d %s",
             name[scenario], offset, begun, $realtime, cut, outcome, differences,
             measure ? "first" : skip ? "skipped" : differences != 0 ? "FAILED" : "passed");
  endtask

  // SEQUENCE
  initial begin
    real   step_size;
    real   after_edge;
    string selection;
    for (int scenario = 0; scenario < 4; scenario++) begin
      access_seen[scenario] = -1.0;
      points[scenario] = 0;
      skipped[scenario] = 0;
      changed[scenario] = 0;
    end
    if (!timed)
      $fatal(1, "the reset cut bench runs with delays only (+clock_latency_ns)");
    if (!$value$plusargs("step_ns=%f", step_size))
      step_size = 0.1;
    if (!$value$plusargs("after_ns=%f", after_edge))
      after_edge = 1.0;
    if (!$value$plusargs("scenarios=%s", selection))
      selection = "abcd";
    if (!$value$plusargs("sync_setup_ns=%f", sync_setup) || !$value$plusargs("sync_hold_ns=%f", sync_hold) ||
        !$value$plusargs("sync_margin_ns=%f", sync_margin))
      $fatal(1, "+sync_setup_ns, +sync_hold_ns and +sync_margin_ns give the synchronizer's window");
    $display("sweep from %0.3f ns to %0.3f ns around each access edge in steps of %0.3f ns", -PERIOD, after_edge, step_size);
    $display("synchronizer window: setup %0.4f ns, hold %0.4f ns, margin %0.4f ns", sync_setup, sync_hold, sync_margin);

    #1 rst_n = 1'b0;
    wait_cycles(6);
    release_reset();
    load_tables();
    assert_reset();
    wait_cycles(CUT_CYCLES);
    $display("tables loaded by cycle %0d", cycle);

    for (int scenario = 0; scenario < 4; scenario++) begin
      int count;
      bit selected;
      selected = 1'b0;
      for (int index = 0; index < selection.len(); index++)
        selected |= selection.substr(index, index) == name[scenario];
      if (!selected)
        continue;
      run_point(scenario, 1'b1, 0.0);
      count = $rtoi($floor((PERIOD + after_edge) / step_size + 0.5));
      for (int index = 0; index <= count; index++)
        run_point(scenario, 1'b0, -PERIOD + index * step_size);
      $display("scenario %s: %0d points, %0d skipped, %0d with changed contents", name[scenario], points[scenario],
               skipped[scenario], changed[scenario]);
    end

    $display("D of the first synchronizer stage changed %0d times after a cut", sync_total);
    $display("RESET CUT DONE");
    $finish;
  end

endmodule
