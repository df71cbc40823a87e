  localparam real PERIOD = 8.68;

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

  // CLOCK
  // Inputs are driven and outputs sampled at the falling edge, because the netlists run without
  // delays and would race a driver on the rising edge.
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      cycle++;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AHB MASTER
  // A transfer has no other in flight. The address phase is held until the slave is ready, and the data
  // phase ends at the first rising edge with ahb_hreadyout high.
  task automatic ahb_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int waits;
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
      if (++waits > 64) begin
        $error("AHB address phase at %04h never taken", addr);
        break;
      end
    end
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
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
