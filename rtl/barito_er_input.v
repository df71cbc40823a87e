// Input port with its routing table lookup, mask capture and hold registers.
module barito_er_input (
  input         clk,
  input         rst_n,
  input         rst_n_next,         // rst_n after the next edge
  input         test_mode,
  input         scan_en,
  input  [11:0] time_next,
  input         enable_next,
  input         in_valid,
  input  [26:0] in_event,           // deadline, label, class, spare
  output        in_ready,
  input  [3:0]  stream_free,
  output [3:0]  launch_load,
  output [26:0] launch_event,
  output        launch_late,
  output        unrouted,
  output        empty,
  input         table_read,
  input         table_write,
  input         table_capture,
  input  [8:0]  table_addr,
  input  [15:0] table_wdata,
  output [15:0] table_rdata,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [1:0]  bist_pattern,
  input         bist_clear,
  output        bist_fail
);

  // GATE TEST ENABLE

  // The gates of this unit open in scan shift and while rst_n is low. A reset that is already low when
  // a simulation starts gives no falling edge, so the registers behind a closed gate would keep their
  // random start values until the first load.
  wire gate_open = scan_en | ~rst_n;

  // INPUT BUFFER

  reg        ready;
  reg        port_valid;
  reg [26:0] port_event;
  reg        port_late;
  reg        older_valid;           // set only while the port register is also full
  reg [26:0] older_event;
  reg        older_late;

  wire transfer = in_valid & ready;
  wire in_late_next = (in_event[26:15] - time_next) >= 12'd2048;
  wire port_late_next = port_late | ((port_event[26:15] - time_next) >= 12'd2048);
  wire older_late_next = older_late | ((older_event[26:15] - time_next) >= 12'd2048);

  // oldest event
  wire [26:0] oldest_event = older_valid ? older_event : port_event;
  wire oldest_late_next = older_valid ? older_late_next : port_late_next;

  // buffer moves
  wire issue;
  wire port_leaves = issue & ~older_valid;
  wire older_leaves = issue & older_valid;
  wire port_spills = transfer & port_valid & ~port_leaves;
  wire port_valid_next = transfer | (port_valid & ~port_leaves);
  wire older_valid_next = port_spills | (older_valid & ~older_leaves);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      ready <= enable_next & ~(port_valid_next & older_valid_next);
      port_valid <= port_valid_next;
      older_valid <= older_valid_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_late <= 1'b0;
      older_late <= 1'b0;
    end else begin
      port_late <= transfer ? in_late_next : port_late_next;
      older_late <= port_spills ? port_late_next : older_late_next;
    end
  end

  // Both event registers load on every transfer. The older copy counts only when older_valid rises,
  // and a transfer never meets a full older register, since ready is low while both are full.
  wire port_clk;

  barito_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (gate_open),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_event <= 27'd0;
      older_event <= 27'd0;
    end else begin
      port_event <= in_event;
      older_event <= port_event;
    end
  end

  assign in_ready = ready;

  // HELD EVENTS

  reg        read_valid;            // lookup read in flight, data arrives this cycle
  reg [26:0] read_event;
  reg        read_late;
  reg        capture_valid;
  reg [15:0] capture_word;
  reg [26:0] capture_event;
  reg        capture_late;
  reg        hold_valid;            // older than the capture register when both are full
  reg [3:0]  hold_mask;
  reg [26:0] hold_event;
  reg        hold_late;

  wire read_late_next = read_late | ((read_event[26:15] - time_next) >= 12'd2048);
  wire capture_late_next = capture_late | ((capture_event[26:15] - time_next) >= 12'd2048);
  wire hold_late_next = hold_late | ((hold_event[26:15] - time_next) >= 12'd2048);

  // LAUNCH

  wire [3:0] capture_mask = capture_word[{capture_event[5:4], 2'b00} +: 4];
  wire [3:0] launch_mask = hold_valid ? hold_mask : capture_mask;
  wire launch = (hold_valid | capture_valid) & (&(~launch_mask | stream_free));
  wire capture_launches = launch & ~hold_valid;
  wire hold_launches = launch & hold_valid;
  wire capture_moves = read_valid & capture_valid & ~capture_launches;

  assign launch_load = {4{launch}} & launch_mask;
  assign launch_event = hold_valid ? hold_event : capture_event;
  assign launch_late = hold_valid ? hold_late_next : capture_late_next;
  // An empty mask always passes the stream check, so the unrouted event needs no stream state, which
  // keeps the counter's gate enable short.
  assign unrouted = (hold_valid | capture_valid) & ~(|launch_mask);

  // LOOKUP ISSUE

  // The capture register loads every read unconditionally, so a lookup is issued only when
  // capture and hold together keep at most one event at the end of this cycle.
  wire two_held = (capture_valid & hold_valid) | (capture_valid & read_valid) | (hold_valid & read_valid);
  wire table_access = table_read | table_write;

  assign issue = port_valid & ~table_access & (~two_held | launch);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      capture_valid <= read_valid | (capture_valid & ~capture_launches);
      hold_valid <= capture_moves | (hold_valid & ~hold_launches);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_late <= 1'b0;
      capture_late <= 1'b0;
      hold_late <= 1'b0;
    end else begin
      read_late <= issue ? oldest_late_next : read_late_next;
      capture_late <= read_valid ? read_late_next : capture_late_next;
      hold_late <= capture_moves ? capture_late_next : hold_late_next;
    end
  end

  // EVENT REGISTERS

  wire read_event_clk;
  wire capture_event_clk;

  barito_clock_gate u_read_event_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (gate_open),
    .gated_clk   (read_event_clk)
  );

  always @(posedge read_event_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_event <= 27'd0;
    end else begin
      read_event <= oldest_event;
    end
  end

  // Hold loads with the capture register on every read. Its copy counts only when hold_valid rises,
  // and hold_valid is never high while the capture register is empty.
  barito_clock_gate u_capture_event_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (gate_open),
    .gated_clk   (capture_event_clk)
  );

  always @(posedge capture_event_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_event <= 27'd0;
      hold_event <= 27'd0;
      hold_mask <= 4'd0;
    end else begin
      capture_event <= read_event;
      hold_event <= capture_event;
      hold_mask <= capture_mask;
    end
  end

  assign empty = ~port_valid & ~read_valid & ~capture_valid & ~hold_valid;

  // SRAM ENABLE HOLD

  // The reset clears the registers just after a clock edge, and the lookup issue behind them settles
  // too late for the macro's next setup window. This copy of the reset takes the same edge and holds
  // the enables low at once. In test_mode the reset pins follow rst_n directly, and the hold is open.
  reg sram_allow;

  always @(posedge clk) begin
    sram_allow <= test_mode | rst_n_next;
  end

  // ROUTING SRAM

  wire        sram_men = (issue | table_access) & sram_allow;
  wire        sram_ren = (issue | table_read) & sram_allow;
  wire        sram_wen = table_write & sram_allow;
  wire [8:0]  sram_addr = table_access ? table_addr : oldest_event[14:6];
  wire [15:0] sram_dout;
  wire        capture_load;
  wire        sram_bist_clk;
  wire        sram_bist_en;
  wire        sram_bist_men;
  wire        sram_bist_wen;
  wire        sram_bist_ren;
  wire [8:0]  sram_bist_addr;
  wire [15:0] sram_bist_din;
  wire [15:0] sram_bist_bm;

  barito_sram_512x16 u_route (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (table_wdata),
    .bm        ({16{table_write}}),
    .dout      (sram_dout),
    .bist_clk  (sram_bist_clk),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  barito_bist_collar #(
    .WIDTH (16)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .capture_data   (capture_word),
    .capture_load   (capture_load),
    .sram_bist_clk  (sram_bist_clk),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .fail           (bist_fail)
  );

  // READ DATA REGISTERS

  // Both registers load through clock gates, so the macro output goes straight to their D pins and
  // the read path carries no load mux.
  wire capture_clk;
  wire table_clk;
  reg [15:0] table_data;

  barito_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid | capture_load),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  barito_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_capture),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= 16'd0;
    end else begin
      capture_word <= sram_dout;
    end
  end

  always @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= 16'd0;
    end else begin
      table_data <= sram_dout;
    end
  end

  // The read register is masked after its output rather than cleared, so that the macro's read data
  // stays the only input of its D pins. The mask opens in the cycle in which the slave takes the
  // word, and the top ORs the four ports' words into one bus.
  reg table_answer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_answer <= 1'b0;
    end else begin
      table_answer <= table_capture;
    end
  end

  assign table_rdata = table_data & {16{table_answer}};

endmodule
