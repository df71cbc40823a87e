// Memory BIST controller that runs March C- on all twelve macros in parallel.
module barito_er_bist_ctrl (
  input         clk,
  input         rst_n,
  input         bist_start,
  input         request,
  input         drained,
  input  [11:0] macro_fail,
  output        busy,
  output        done,
  output        fail,
  output        link_bist_en,
  output        link_bist_men,
  output        link_bist_wen,
  output        link_bist_ren,
  output [8:0]  link_bist_addr,
  output [1:0]  link_bist_pattern,
  output        link_bist_clear,
  output        route_bist_en,
  output        route_bist_men,
  output        route_bist_wen,
  output        route_bist_ren,
  output [8:0]  route_bist_addr,
  output [1:0]  route_bist_pattern,
  output        route_bist_clear
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DRAIN = 3'd1;
  localparam [2:0] ENTRY = 3'd2;
  localparam [2:0] MARCH = 3'd3;
  localparam [2:0] EXIT = 3'd4;

  reg [2:0] phase;
  reg [3:0] step;
  reg       pass;                   // 0 on the alternating background, 1 on the solid one
  reg [2:0] element;
  reg       second;                 // write of a read-write pair
  reg [8:0] address;

  assign busy = phase != IDLE;
  wire starting = ~busy & (bist_start | request);

  // MARCH ELEMENTS

  wire pair = (element != 3'd0) & (element != 3'd5);
  wire down = (element == 3'd3) | (element == 3'd4);
  wire next_down = (element == 3'd2) | (element == 3'd3);
  wire write_op = (element == 3'd0) | (pair & second);
  wire inverse = pair & (second ^ ((element == 3'd2) | (element == 3'd4)));
  wire last_address = down ? (address == 9'd0) : (address == 9'd511);
  wire address_done = ~pair | second;
  wire element_done = address_done & last_address;
  wire march_done = element_done & (element == 3'd5) & pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else if (starting) begin
      pass <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else if (phase == MARCH) begin
      second <= pair & ~second;
      if (address_done) begin
        address <= element_done ? (next_down ? 9'd511 : 9'd0) : (down ? address - 9'd1 : address + 9'd1);
      end
      if (element_done) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      end
      if (element_done & (element == 3'd5)) begin
        pass <= 1'b1;
      end
    end
  end

  // PHASES

  // The fabric must stay empty for eight cycles in a row, longer than the spine and idle delays.
  wire drain_complete = (phase == DRAIN) & drained & (step == 4'd7);
  wire entry_complete = (phase == ENTRY) & (step == 4'd2);

  // Eight cycles after the last read every collar has compared it and set its fail bit.
  wire exit_complete = (phase == EXIT) & (step == 4'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= 4'd0;
    end else if (starting) begin
      phase <= DRAIN;
      step <= 4'd0;
    end else if (drain_complete) begin
      phase <= ENTRY;
      step <= 4'd0;
    end else if (entry_complete) begin
      phase <= MARCH;
      step <= 4'd0;
    end else if ((phase == MARCH) & march_done) begin
      phase <= EXIT;
      step <= 4'd0;
    end else if (exit_complete) begin
      phase <= IDLE;
      step <= 4'd0;
    end else if (phase == DRAIN) begin
      step <= drained ? step + 4'd1 : 4'd0;
    end else if ((phase == ENTRY) | (phase == EXIT)) begin
      step <= step + 4'd1;
    end
  end

  // RESULT

  reg done_q;
  reg fail_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (starting) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (exit_complete) begin
      done_q <= 1'b1;
      fail_q <= |macro_fail;
    end
  end

  assign done = done_q;
  assign fail = fail_q;

  // COMMAND BUS

  // A_BIST_EN changes only between two cycles without access, as the macro requires. It rises
  // after a cycle with every enable low and falls one cycle after the last operation.
  reg       bus_en;
  reg       bus_men;
  reg       bus_wen;
  reg       bus_ren;
  reg [8:0] bus_addr;
  reg [1:0] bus_pattern;
  reg       bus_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_en <= 1'b0;
      bus_men <= 1'b0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
      bus_addr <= 9'd0;
      bus_pattern <= 2'd0;
      bus_clear <= 1'b0;
    end else begin
      bus_en <= ((phase == ENTRY) & (step != 4'd0)) | (phase == MARCH) | ((phase == EXIT) & (step == 4'd0));
      bus_men <= phase == MARCH;
      bus_wen <= (phase == MARCH) & write_op;
      bus_ren <= (phase == MARCH) & ~write_op;
      bus_addr <= address;
      bus_pattern <= {~pass, inverse};
      bus_clear <= starting;
    end
  end

  assign link_bist_en = bus_en;
  assign link_bist_men = bus_men;
  assign link_bist_wen = bus_wen;
  assign link_bist_ren = bus_ren;
  assign link_bist_addr = bus_addr;
  assign link_bist_pattern = bus_pattern;
  assign link_bist_clear = bus_clear;

  // The partitions register the bus at their edge, so the routing table collars get it one
  // cycle later too, and every macro runs the same operation in the same cycle.
  reg       route_en;
  reg       route_men;
  reg       route_wen;
  reg       route_ren;
  reg [8:0] route_addr;
  reg [1:0] route_pattern;
  reg       route_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_en <= 1'b0;
      route_men <= 1'b0;
      route_wen <= 1'b0;
      route_ren <= 1'b0;
      route_addr <= 9'd0;
      route_pattern <= 2'd0;
      route_clear <= 1'b0;
    end else begin
      route_en <= bus_en;
      route_men <= bus_men;
      route_wen <= bus_wen;
      route_ren <= bus_ren;
      route_addr <= bus_addr;
      route_pattern <= bus_pattern;
      route_clear <= bus_clear;
    end
  end

  assign route_bist_en = route_en;
  assign route_bist_men = route_men;
  assign route_bist_wen = route_wen;
  assign route_bist_ren = route_ren;
  assign route_bist_addr = route_addr;
  assign route_bist_pattern = route_pattern;
  assign route_bist_clear = route_clear;

endmodule
