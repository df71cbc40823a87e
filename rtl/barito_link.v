// Link partition: four spine streams in, one deadline-sorted outbound link.
module barito_link #(
  parameter QUEUE_DEPTH = 43
) (
  input         clk,
  input         rst_n,
  input  [11:0] time_next,
  input         in0_valid,
  input  [31:0] in0_data,
  input         in0_late,
  output        in0_credit,
  input         in1_valid,
  input  [31:0] in1_data,
  input         in1_late,
  output        in1_credit,
  input         in2_valid,
  input  [31:0] in2_data,
  input         in2_late,
  output        in2_credit,
  input         in3_valid,
  input  [31:0] in3_data,
  input         in3_late,
  output        in3_credit,
  input         cfg_req,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [1:0]  cfg_wmask,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [1:0]  bist_pattern,
  input         bist_clear,
  output [1:0]  bist_fail,
  output        idle,
  input         test_mode,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out,
  output        link_valid,
  output [31:0] link_data,
  input         link_ready
);

  // RESET

  wire reset_n;

  barito_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (reset_n),
    .rst_n_next ()
  );

  // Chains are stitched into the netlist after placement.
  assign scan_out = 2'b00;

  // RECEIVE BUFFERS

  wire [3:0]   pop;
  wire [3:0]   head_valid;
  wire [107:0] head_event;
  wire [3:0]   head_late_next;

  barito_link_rx_buffer u_rx0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .time_next      (time_next),
    .write          (in0_valid),
    .write_event    (in0_data),
    .write_late     (in0_late),
    .pop            (pop[0]),
    .head_valid     (head_valid[0]),
    .head_event     (head_event[26:0]),
    .head_late_next (head_late_next[0]),
    .credit         (in0_credit)
  );

  barito_link_rx_buffer u_rx1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .time_next      (time_next),
    .write          (in1_valid),
    .write_event    (in1_data),
    .write_late     (in1_late),
    .pop            (pop[1]),
    .head_valid     (head_valid[1]),
    .head_event     (head_event[53:27]),
    .head_late_next (head_late_next[1]),
    .credit         (in1_credit)
  );

  barito_link_rx_buffer u_rx2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .time_next      (time_next),
    .write          (in2_valid),
    .write_event    (in2_data),
    .write_late     (in2_late),
    .pop            (pop[2]),
    .head_valid     (head_valid[2]),
    .head_event     (head_event[80:54]),
    .head_late_next (head_late_next[2]),
    .credit         (in2_credit)
  );

  barito_link_rx_buffer u_rx3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .time_next      (time_next),
    .write          (in3_valid),
    .write_event    (in3_data),
    .write_late     (in3_late),
    .pop            (pop[3]),
    .head_valid     (head_valid[3]),
    .head_event     (head_event[107:81]),
    .head_late_next (head_late_next[3]),
    .credit         (in3_credit)
  );

  // BIST COMMAND REGISTERS

  reg       bist_en_q;
  reg       bist_men_q;
  reg       bist_wen_q;
  reg       bist_ren_q;
  reg [8:0] bist_addr_q;
  reg [1:0] bist_pattern_q;
  reg       bist_clear_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 9'd0;
      bist_pattern_q <= 2'd0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q <= bist_clear;
    end
  end

  // ARBITER

  wire [6:0]  queue_level;
  wire        read_valid;
  wire        insert_valid;
  wire        table_next;
  wire        grant_valid;
  wire [26:0] grant_event;
  wire        grant_late;

  barito_link_arbiter #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head_event     (head_event),
    .head_late_next (head_late_next),
    .queue_level    (queue_level),
    .read_valid     (read_valid),
    .insert_valid   (insert_valid),
    .table_next     (table_next),
    .bist_active    (bist_en_q),
    .pop            (pop),
    .grant_valid    (grant_valid),
    .grant_event    (grant_event),
    .grant_late     (grant_late)
  );

  // TRANSLATION

  wire        table_op;
  wire        table_sram;
  wire        table_write;
  wire [8:0]  table_word;
  wire [31:0] table_wdata;
  wire [1:0]  table_wmask;
  wire        table_read_return;
  wire        sram0_men;
  wire        sram0_wen;
  wire        sram0_ren;
  wire        sram1_men;
  wire        sram1_wen;
  wire        sram1_ren;
  wire [8:0]  sram_addr;
  wire [31:0] sram_din;
  wire [31:0] sram_bm;
  wire [31:0] sram0_dout;
  wire [31:0] sram1_dout;
  wire        capture0_load;
  wire        capture1_load;
  wire [31:0] capture0;
  wire [31:0] capture1;
  wire [31:0] table_read0;
  wire [31:0] table_read1;
  wire        insert_late;
  wire [31:0] insert_event;

  barito_link_translate u_translate (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .time_next         (time_next),
    .grant_valid       (grant_valid),
    .grant_event       (grant_event),
    .grant_late        (grant_late),
    .table_op          (table_op),
    .table_sram        (table_sram),
    .table_write       (table_write),
    .table_word        (table_word),
    .table_wdata       (table_wdata),
    .table_wmask       (table_wmask),
    .table_read_return (table_read_return),
    .sram0_men         (sram0_men),
    .sram0_wen         (sram0_wen),
    .sram0_ren         (sram0_ren),
    .sram1_men         (sram1_men),
    .sram1_wen         (sram1_wen),
    .sram1_ren         (sram1_ren),
    .sram_addr         (sram_addr),
    .sram_din          (sram_din),
    .sram_bm           (sram_bm),
    .sram0_dout        (sram0_dout),
    .sram1_dout        (sram1_dout),
    .capture0_load     (capture0_load),
    .capture1_load     (capture1_load),
    .capture0          (capture0),
    .capture1          (capture1),
    .table_read0       (table_read0),
    .table_read1       (table_read1),
    .read_valid        (read_valid),
    .insert_valid      (insert_valid),
    .insert_late       (insert_late),
    .insert_event      (insert_event)
  );

  // TRANSLATION SRAMS AND COLLARS

  wire        bist0_clk;
  wire        bist0_en;
  wire        bist0_men;
  wire        bist0_wen;
  wire        bist0_ren;
  wire [8:0]  bist0_addr;
  wire [31:0] bist0_din;
  wire [31:0] bist0_bm;
  wire        bist1_clk;
  wire        bist1_en;
  wire        bist1_men;
  wire        bist1_wen;
  wire        bist1_ren;
  wire [8:0]  bist1_addr;
  wire [31:0] bist1_din;
  wire [31:0] bist1_bm;

  barito_sram_512x32 u_xlat0 (
    .clk       (clk),
    .men       (sram0_men),
    .wen       (sram0_wen),
    .ren       (sram0_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram0_dout),
    .bist_clk  (bist0_clk),
    .bist_en   (bist0_en),
    .bist_men  (bist0_men),
    .bist_wen  (bist0_wen),
    .bist_ren  (bist0_ren),
    .bist_addr (bist0_addr),
    .bist_din  (bist0_din),
    .bist_bm   (bist0_bm)
  );

  barito_sram_512x32 u_xlat1 (
    .clk       (clk),
    .men       (sram1_men),
    .wen       (sram1_wen),
    .ren       (sram1_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram1_dout),
    .bist_clk  (bist1_clk),
    .bist_en   (bist1_en),
    .bist_men  (bist1_men),
    .bist_wen  (bist1_wen),
    .bist_ren  (bist1_ren),
    .bist_addr (bist1_addr),
    .bist_din  (bist1_din),
    .bist_bm   (bist1_bm)
  );

  barito_bist_collar #(
    .WIDTH (32)
  ) u_collar0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en_q),
    .bist_men       (bist_men_q),
    .bist_wen       (bist_wen_q),
    .bist_ren       (bist_ren_q),
    .bist_addr      (bist_addr_q),
    .bist_pattern   (bist_pattern_q),
    .bist_clear     (bist_clear_q),
    .capture_data   (capture0),
    .capture_load   (capture0_load),
    .sram_bist_clk  (bist0_clk),
    .sram_bist_en   (bist0_en),
    .sram_bist_men  (bist0_men),
    .sram_bist_wen  (bist0_wen),
    .sram_bist_ren  (bist0_ren),
    .sram_bist_addr (bist0_addr),
    .sram_bist_din  (bist0_din),
    .sram_bist_bm   (bist0_bm),
    .fail           (bist_fail[0])
  );

  barito_bist_collar #(
    .WIDTH (32)
  ) u_collar1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en_q),
    .bist_men       (bist_men_q),
    .bist_wen       (bist_wen_q),
    .bist_ren       (bist_ren_q),
    .bist_addr      (bist_addr_q),
    .bist_pattern   (bist_pattern_q),
    .bist_clear     (bist_clear_q),
    .capture_data   (capture1),
    .capture_load   (capture1_load),
    .sram_bist_clk  (bist1_clk),
    .sram_bist_en   (bist1_en),
    .sram_bist_men  (bist1_men),
    .sram_bist_wen  (bist1_wen),
    .sram_bist_ren  (bist1_ren),
    .sram_bist_addr (bist1_addr),
    .sram_bist_din  (bist1_din),
    .sram_bist_bm   (bist1_bm),
    .fail           (bist_fail[1])
  );

  // CURRENT TIME

  // Registering time_next itself would delay every time_sync correction by one cycle, so the queue
  // keeps the time of this cycle and takes only the step from the port. Two bits give the step
  // exactly, since the time base never moves by more than two.
  reg  [11:0] time_now;                 // time_next of the previous cycle
  wire [1:0]  time_step = time_next[1:0] - time_now[1:0];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_now <= 12'd0;
    end else begin
      time_now <= time_next;
    end
  end

  // QUEUE AND LINK OUTPUT

  wire        output_empty;
  wire        head_take;
  wire [31:0] queue_head_event;
  wire        queue_head_late_next;
  wire        head_dropped;
  wire        insert_dropped;
  wire        transfer;
  wire        withdraw;

  barito_link_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .time_step      (time_step),
    .insert_valid   (insert_valid),
    .insert_late    (insert_late),
    .insert_event   (insert_event),
    .output_empty   (output_empty),
    .head_take      (head_take),
    .head_event     (queue_head_event),
    .head_late_next (queue_head_late_next),
    .head_dropped   (head_dropped),
    .insert_dropped (insert_dropped),
    .level          (queue_level)
  );

  barito_link_output u_output (
    .clk            (clk),
    .rst_n          (reset_n),
    .time_now       (time_now),
    .time_step      (time_step),
    .head_take      (head_take),
    .head_event     (queue_head_event),
    .head_late_next (queue_head_late_next),
    .link_ready     (link_ready),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .empty          (output_empty),
    .transfer       (transfer),
    .withdraw       (withdraw)
  );

  // CONFIGURATION PORT

  wire cfg_busy;

  barito_link_cfg u_cfg (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_wmask         (cfg_wmask),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .table_next        (table_next),
    .table_op          (table_op),
    .table_sram        (table_sram),
    .table_write       (table_write),
    .table_word        (table_word),
    .table_wdata       (table_wdata),
    .table_wmask       (table_wmask),
    .table_read_return (table_read_return),
    .table_read0       (table_read0),
    .table_read1       (table_read1),
    .insert_dropped    (insert_dropped),
    .head_dropped      (head_dropped),
    .withdraw          (withdraw),
    .transfer          (transfer),
    .level             (queue_level),
    .busy              (cfg_busy)
  );

  // IDLE

  reg idle_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~|head_valid & ~grant_valid & ~read_valid & ~insert_valid & ~cfg_busy;
    end
  end

  assign idle = idle_q;

endmodule
