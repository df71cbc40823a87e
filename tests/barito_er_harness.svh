  // +period_ns runs the clock at another period, which the negative timed check uses. The period is
  // printed, so that each log names the period it ran at.
  function automatic real period_argument();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 8.0;
    $display("clock period %.3f ns", value);
    return value;
  endfunction

  real PERIOD = period_argument();
  localparam real CLOCK_START = 100.0;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg  [3:0]   in_valid = 4'd0;
  reg  [127:0] in_data = 128'd0;
  wire [3:0]   in_ready;
  wire [3:0]   link_valid;
  wire [127:0] link_data;
  reg  [3:0]   link_ready = 4'hF;
  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  reg          time_sync = 1'b0;
  reg          bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [9:0]   scan_in = 10'd0;
  wire [9:0]   scan_out;

  barito_er dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_valid     (in_valid[0]),
    .in0_data      (in_data[31:0]),
    .in0_ready     (in_ready[0]),
    .in1_valid     (in_valid[1]),
    .in1_data      (in_data[63:32]),
    .in1_ready     (in_ready[1]),
    .in2_valid     (in_valid[2]),
    .in2_data      (in_data[95:64]),
    .in2_ready     (in_ready[2]),
    .in3_valid     (in_valid[3]),
    .in3_data      (in_data[127:96]),
    .in3_ready     (in_ready[3]),
    .link0_valid   (link_valid[0]),
    .link0_data    (link_data[31:0]),
    .link0_ready   (link_ready[0]),
    .link1_valid   (link_valid[1]),
    .link1_data    (link_data[63:32]),
    .link1_ready   (link_ready[1]),
    .link2_valid   (link_valid[2]),
    .link2_data    (link_data[95:64]),
    .link2_ready   (link_ready[2]),
    .link3_valid   (link_valid[3]),
    .link3_data    (link_data[127:96]),
    .link3_ready   (link_ready[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .time_sync     (time_sync),
    .bist_start    (bist_start),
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

  // CLOCK
  longint cycle = 0;

  // A timed run starts the clock after the reset has settled, because the first edges would otherwise
  // meet the nets still leaving their unknown state and report violations that no chip has.
  initial begin
    if ($test$plusargs("clock_latency_ns="))
      #(CLOCK_START);
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      cycle++;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // PORT TIMING
  // Without delays the netlists would race a driver on the rising edge, so an untimed run drives and
  // samples at the falling edge. A timed run gives the mean clock arrival at the registers
  // (+clock_latency_ns), which the constraints' port delays count from, and drives every input
  // +input_delay_ns after it. Outputs are sampled 3.5 ns before the next arrival, the smallest output
  // delay, and a change of an output later than its own output delay allows fails the run.
  bit     timed = 1'b0;
  real    clock_latency = 0.0;
  real    input_delay = 0.0;
  real    sample_delay = 3.5;
  bit     settled = 1'b0;
  event   drive_point;
  event   sample_point;
  int     port_errors = 0;

  initial begin
    timed = $value$plusargs("clock_latency_ns=%f", clock_latency);
    if (timed && !$value$plusargs("input_delay_ns=%f", input_delay))
      $fatal(1, "+clock_latency_ns needs +input_delay_ns");
    if (timed && (input_delay < 0.0 || input_delay > PERIOD - sample_delay))
      $fatal(1, "+input_delay_ns=%0.3f leaves no sample point in the cycle", input_delay);
    if (timed && (clock_latency < 0.0 || clock_latency >= sample_delay))
      $fatal(1, "+clock_latency_ns=%0.3f reaches into the next cycle", clock_latency);
  end

  always @(posedge clk) begin
    if (timed) begin
      #(clock_latency + input_delay);
      settled = 1'b0;
      ->drive_point;
      #(PERIOD - sample_delay - input_delay);
      settled = 1'b1;
      ->sample_point;
    end
  end

  always @(negedge clk) begin
    if (!timed) begin
      settled = 1'b1;
      ->drive_point;
    end
  end

  // To the next point at which inputs change.
  task automatic step();
    @(drive_point);
  endtask

  // To the point in this cycle at which outputs are read.
  task automatic settle();
    if (!settled)
      @(sample_point);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // OUTPUT WINDOWS
  // A timed run watches every output from the reset release on. The AHB outputs keep 4.3 ns before the
  // next arrival and the others 3.5 ns, and none may change before the arrival itself.
  bit     watch_outputs = 1'b0;
  real    first_edge = -1.0;

  always @(posedge clk)
    if (first_edge < 0.0)
      first_edge = $realtime;

  function automatic void output_changed(string name, real output_delay);
    real phase;
    if (!timed || !watch_outputs)
      return;
    phase = $realtime - first_edge - clock_latency;
    phase = phase - PERIOD * $floor(phase / PERIOD);
    if (phase > PERIOD - output_delay + 0.001) begin
      if (port_errors < 20)
        $display("FAIL %s changed at %0.3f ns, %0.3f ns after the clock arrival, later than %0.3f ns", name,
                 $realtime, phase, PERIOD - output_delay);
      port_errors++;
    end
  endfunction

  always @(in_ready) output_changed("in_ready", 3.5);
  always @(link_valid) output_changed("link_valid", 3.5);
  always @(link_data) output_changed("link_data", 3.5);
  always @(bist_done) output_changed("bist_done", 3.5);
  always @(bist_fail) output_changed("bist_fail", 3.5);
  always @(scan_out) output_changed("scan_out", 3.5);
  always @(ahb_hreadyout) output_changed("ahb_hreadyout", 4.3);
  always @(ahb_hrdata) output_changed("ahb_hrdata", 4.3);
  always @(ahb_hresp) output_changed("ahb_hresp", 4.3);

  // AHB MASTER
  // A transfer has no other in flight. The address phase is held until the slave is ready, and the data
  // phase ends at the first rising edge with ahb_hreadyout high.
  task automatic ahb_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int waits;
    step();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    settle();
    while (ahb_hreadyout !== 1'b1) begin
      step();
      settle();
      if (++waits > 64) begin
        $error("AHB address phase at %04h never taken", addr);
        break;
      end
    end
    step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    settle();
    while (ahb_hreadyout !== 1'b1) begin
      step();
      settle();
      if (++waits > 64) begin
        $error("AHB data phase at %04h never ended", addr);
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] rdata, output logic error);
    ahb_transfer(1'b0, addr, 32'd0, rdata, error);
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, addr, wdata, rdata, error);
    if (error !== 1'b0)
      $error("AHB write of %08h at %04h answered with hresp %b", wdata, addr, error);
  endtask
