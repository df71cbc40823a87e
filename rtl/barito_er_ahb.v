// AHB-Lite slave with the top registers and the access sequencing to tables and partitions.
module barito_er_ahb (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ahb_hsel,
  input  [15:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input  [11:0]  time_next,
  input  [11:0]  error_next,
  output [11:0]  time_preset,
  output [15:0]  time_divider,
  output [3:0]   port_enable_next,
  input  [3:0]   unrouted,
  output [3:0]   table_read,
  output [3:0]   table_write,
  output [3:0]   table_capture,
  output [8:0]   table_addr,
  output [15:0]  table_wdata,
  input  [15:0]  table_rdata,       // read registers of the four ports, ORed
  output         table_busy,
  output [3:0]   cfg_req,
  output         cfg_write,
  output [10:0]  cfg_addr,
  output [31:0]  cfg_wdata,
  output [1:0]   cfg_wmask,
  input          cfg_ack,           // acknowledges of the four links, ORed
  input  [31:0]  cfg_rdata,         // answers of the four links, ORed
  input          bist_start,
  input          bist_busy,
  input          bist_done,
  input          bist_fail,
  input  [11:0]  macro_fail,
  output         bist_request
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  // ADDRESS PHASE

  wire address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire unused_bits = ahb_htrans[0] ^ ahb_haddr[0];

  reg        decode;
  reg [15:1] address;
  reg        writing;
  reg        half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= 1'b0;
    end else begin
      decode <= address_phase;
    end
  end

  wire address_clk;

  barito_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_phase),
    .test_enable (gate_open),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 15'd0;
      writing <= 1'b0;
      half <= 1'b0;
    end else begin
      address <= ahb_haddr[15:1];
      writing <= ahb_hwrite;
      half <= ahb_hsize == 3'b001;
    end
  end

  // DECODE

  // The map is decoded from the pins in the address phase. Each term is registered high for the
  // first data-phase cycle only, so the write data and bist_start meet no decode.
  wire [3:0] phase_index = ahb_haddr[5:2];
  wire phase_word = ahb_hsize == 3'b010;
  wire phase_half = ahb_hsize == 3'b001;
  wire route_hit = (ahb_haddr[15:13] == 3'b000) & phase_word;
  wire xlat_hit = (ahb_haddr[15:14] == 2'b01) & (phase_word | phase_half);
  wire link_hit = (ahb_haddr[15:10] == 6'b100000) & (ahb_haddr[7:4] == 4'd0) & (ahb_haddr[3:2] != 2'b11) & phase_word;
  wire top_hit = (ahb_haddr[15:6] == 10'b1100000000) & (phase_index != 4'd7) & (phase_index < 4'd12) & phase_word;
  wire top_phase = address_phase & top_hit;

  reg        unmapped;
  reg        refusable;              // table access or PORT_ENABLE write
  reg        route_selected;
  reg        xlat_selected;
  reg        link_selected;
  reg        top_read;
  reg        top_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmapped <= 1'b0;
      refusable <= 1'b0;
      route_selected <= 1'b0;
      xlat_selected <= 1'b0;
      link_selected <= 1'b0;
      top_read <= 1'b0;
      top_write <= 1'b0;
    end else begin
      unmapped <= address_phase & ~(route_hit | xlat_hit | link_hit | top_hit);
      refusable <= address_phase & (route_hit | xlat_hit | (top_hit & ahb_hwrite & (phase_index == 4'd0)));
      route_selected <= address_phase & route_hit;
      xlat_selected <= address_phase & xlat_hit;
      link_selected <= address_phase & link_hit;
      top_read <= top_phase & ~ahb_hwrite;
      top_write <= top_phase & ahb_hwrite;
    end
  end

  // TOP REGISTER SELECTS

  // The selects take the offset alone. Every use also takes top_read or top_write, which hold the hit.
  reg       port_enable_select;
  reg       time_now_select;
  reg       time_preset_select;
  reg       time_div_select;
  reg       time_error_select;
  reg       bist_ctrl_select;
  reg       bist_status_select;
  reg [3:0] unrouted_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_select <= 1'b0;
      time_now_select <= 1'b0;
      time_preset_select <= 1'b0;
      time_div_select <= 1'b0;
      time_error_select <= 1'b0;
      bist_ctrl_select <= 1'b0;
      bist_status_select <= 1'b0;
      unrouted_select <= 4'd0;
    end else begin
      port_enable_select <= address_phase & (phase_index == 4'd0);
      time_now_select <= address_phase & (phase_index == 4'd1);
      time_preset_select <= address_phase & (phase_index == 4'd2);
      time_div_select <= address_phase & (phase_index == 4'd3);
      time_error_select <= address_phase & (phase_index == 4'd4);
      bist_ctrl_select <= address_phase & (phase_index == 4'd5);
      bist_status_select <= address_phase & (phase_index == 4'd6);
      unrouted_select <= {4{address_phase & (phase_index[3:2] == 2'b10)}} & (4'b0001 << phase_index[1:0]);
    end
  end

  // ACCESS

  // A BIST_CTRL write never meets a table access or a PORT_ENABLE write, so only the pin is
  // looked at here, which keeps ahb_hwdata off the refusal.
  wire bist_hold = bist_busy | bist_start;
  wire refused = bist_hold & refusable;
  wire failed = unmapped | refused;
  wire top_access = top_read | top_write;
  wire route_access = route_selected & ~refused;
  wire cfg_access = (xlat_selected | link_selected) & ~refused;

  // WRITE DATA

  reg [31:0] wdata;
  wire       wdata_clk;

  barito_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (gate_open),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= 32'd0;
    end else begin
      wdata <= ahb_hwdata;
    end
  end

  // TOP REGISTERS

  reg [3:0]  port_enable;            // too few flops for a gate
  reg [11:0] preset;
  reg [15:0] divider;

  wire enable_write = top_write & port_enable_select;
  wire control_write = top_write & bist_ctrl_select;

  // The write data and bist_start enter the last two gates, since both arrive late and the enables
  // sit down the west strip. A BIST_CTRL write keeps the enables only when its bit 0 is zero. A
  // refused PORT_ENABLE write is held off by bist_hold alone, so the refusal stays off this path.
  wire [3:0] enable_kept = port_enable & ~{4{enable_write | control_write}};
  wire [3:0] enable_kept_by_zero = port_enable & {4{control_write}};
  wire [3:0] enable_written = ({4{enable_write}} & ahb_hwdata[3:0]) | enable_kept | (enable_kept_by_zero & ~{4{ahb_hwdata[0]}});

  assign port_enable_next = bist_hold ? 4'd0 : enable_written;
  assign bist_request = control_write & ahb_hwdata[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 4'd0;
    end else begin
      port_enable <= port_enable_next;
    end
  end

  wire preset_clk;
  wire divider_clk;

  barito_clock_gate u_preset_gate (
    .clk         (clk),
    .enable      (top_write & time_preset_select),
    .test_enable (gate_open),
    .gated_clk   (preset_clk)
  );

  barito_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (top_write & time_div_select),
    .test_enable (gate_open),
    .gated_clk   (divider_clk)
  );

  always @(posedge preset_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset <= 12'd0;
    end else begin
      preset <= ahb_hwdata[11:0];
    end
  end

  always @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 16'd0;
    end else begin
      divider <= ahb_hwdata[15:0];
    end
  end

  assign time_preset = preset;
  assign time_divider = divider;

  // UNROUTED COUNTERS

  wire [127:0] unrouted_counted;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_unrouted
      reg  [31:0] count;
      wire [31:0] count_plus_one = count + 32'd1;
      wire clear = top_access & unrouted_select[port];
      wire count_clk;

      // A read returns the count with the event of its own cycle, and then clears it. A clearing
      // write wins over an increment in the same cycle.
      assign unrouted_counted[32*port +: 32] = unrouted[port] ? count_plus_one : count;

      barito_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (clear | unrouted[port]),
        .test_enable (gate_open),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (clear) begin
          count <= 32'd0;
        end else begin
          count <= count_plus_one;
        end
      end
    end
  endgenerate

  // TOP READ DATA

  // Time, error and the unrouted counts are read as they will be in the cycle in which the data phase
  // ends, a count before the clear of its read.
  wire [31:0] top_value = ({32{port_enable_select}} & {28'd0, port_enable})
                        | ({32{time_now_select}} & {20'd0, time_next})
                        | ({32{time_preset_select}} & {20'd0, preset})
                        | ({32{time_div_select}} & {16'd0, divider})
                        | ({32{time_error_select}} & {20'd0, error_next})
                        | ({32{bist_status_select}} & {4'd0, macro_fail, 13'd0, bist_fail, bist_done, bist_busy})
                        | ({32{unrouted_select[0]}} & unrouted_counted[31:0])
                        | ({32{unrouted_select[1]}} & unrouted_counted[63:32])
                        | ({32{unrouted_select[2]}} & unrouted_counted[95:64])
                        | ({32{unrouted_select[3]}} & unrouted_counted[127:96]);

  // ROUTING TABLES

  reg [3:0] route_read;
  reg [3:0] route_write;
  reg [3:0] route_capture;
  reg       route_return;

  wire [3:0] route_port = 4'b0001 << address[12:11];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_read <= 4'd0;
      route_write <= 4'd0;
      route_capture <= 4'd0;
      route_return <= 1'b0;
    end else begin
      route_read <= {4{route_access & ~writing}} & route_port;
      route_write <= {4{route_access & writing}} & route_port;
      route_capture <= route_read;
      route_return <= |route_capture;
    end
  end

  assign table_read = route_read;
  assign table_write = route_write;
  assign table_capture = route_capture;
  assign table_addr = address[10:2];
  assign table_wdata = wdata[15:0];

  // PARTITION REQUESTS

  reg [3:0]  request;
  reg        request_write;
  reg [10:0] request_addr;
  reg [1:0]  request_mask;
  reg        waiting;
  reg        answered;
  reg [31:0] answer;

  wire [1:0] link = xlat_selected ? address[13:12] : address[9:8];
  wire [3:0] link_select = 4'b0001 << link;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 4'd0;
      waiting <= 1'b0;
      answered <= 1'b0;
    end else begin
      request <= {4{cfg_access}} & link_select;
      waiting <= cfg_access | (waiting & ~answered);
      answered <= cfg_ack;
    end
  end

  wire request_clk;

  barito_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_access),
    .test_enable (gate_open),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= 11'd0;
      request_mask <= 2'd0;
    end else begin
      request_write <= writing;
      request_addr <= xlat_selected ? {1'b0, address[11:2]} : {1'b1, 8'd0, address[3:2]};
      request_mask <= half ? {address[1], ~address[1]} : 2'b11;
    end
  end

  // Only one request is ever outstanding, and a partition drives its answer only in the cycle of
  // its read acknowledge, so the bus needs no select and answer loads it in every cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 32'd0;
    end else begin
      answer <= cfg_rdata;
    end
  end

  assign cfg_req = request;
  assign cfg_write = request_write;
  assign cfg_addr = request_addr;
  assign cfg_wdata = wdata;
  assign cfg_wmask = request_mask;
  assign table_busy = (|route_read) | (|route_write) | (waiting & ~request_addr[10]);

  // RESPONSE

  // The outputs reset to the first ERROR cycle, so a data phase pending across reset ends with
  // ERROR. With ahb_hready high in that cycle no data phase is pending, so the response goes straight
  // to OKAY, and an address phase taken then is served.
  reg        ready_out;
  reg        resp_out;
  reg [31:0] rdata_out;

  wire finish = top_access | (|route_write) | route_return | answered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
      resp_out <= 1'b1;
    end else if (address_phase) begin
      ready_out <= 1'b0;
      resp_out <= 1'b0;
    end else if (resp_out) begin
      ready_out <= 1'b1;
      resp_out <= ~ready_out & ~ahb_hready;
    end else if (failed) begin
      resp_out <= 1'b1;
    end else if (finish) begin
      ready_out <= 1'b1;
    end
  end

  wire rdata_clk;

  barito_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (top_read | route_return | (answered & ~request_write)),
    .test_enable (gate_open),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_out <= 32'd0;
    end else if (top_read) begin
      rdata_out <= top_value;
    end else if (route_return) begin
      rdata_out <= {16'd0, table_rdata};
    end else begin
      rdata_out <= answer;
    end
  end

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp = resp_out;
  assign ahb_hrdata = rdata_out;

endmodule
