// Top level of the Barito-ER event-routing fabric.
module barito_er (
  input         clk,
  input         rst_n,
  input         in0_valid,
  input  [31:0] in0_data,
  output        in0_ready,
  input         in1_valid,
  input  [31:0] in1_data,
  output        in1_ready,
  input         in2_valid,
  input  [31:0] in2_data,
  output        in2_ready,
  input         in3_valid,
  input  [31:0] in3_data,
  output        in3_ready,
  output        link0_valid,
  output [31:0] link0_data,
  input         link0_ready,
  output        link1_valid,
  output [31:0] link1_data,
  input         link1_ready,
  output        link2_valid,
  output [31:0] link2_data,
  input         link2_ready,
  output        link3_valid,
  output [31:0] link3_data,
  input         link3_ready,
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  input         time_sync,
  input         bist_start,
  output        bist_done,
  output        bist_fail,
  input         test_mode,
  input         scan_en,
  input  [9:0]  scan_in,
  output [9:0]  scan_out
);

  // RESET

  wire         link_rst_n;
  wire         core_rst_n;
  wire         core_rst_n_next;

  barito_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (link_rst_n),
    .rst_n_next ()
  );

  // The partitions re-time their reset in two stages of their own, and so does the top, so that
  // every register of the fabric leaves reset on the same edge.
  barito_reset_sync u_reset_retime (
    .clk       (clk),
    .rst_n_in   (link_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_next (core_rst_n_next)
  );

  // SCAN

  // The top's two chains are stitched into the netlist after placement.
  assign scan_out[1:0] = 2'b00;

  // Reserved event bits 6:2 are not carried.
  wire unused_inputs = ^{in0_data[6:2], in1_data[6:2], in2_data[6:2], in3_data[6:2], scan_in[1:0]};

  // TIME BASE

  wire [11:0]  time_next;
  wire [11:0]  error_next;
  wire [11:0]  time_preset;
  wire [15:0]  time_divider;

  barito_er_time_base u_time_base (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .time_sync      (time_sync),
    .preset         (time_preset),
    .divider        (time_divider),
    .time_next      (time_next),
    .error_next     (error_next)
  );

  // AHB-LITE SLAVE

  wire [3:0]   port_enable_next;
  wire [3:0]   unrouted;
  wire [3:0]   table_read;
  wire [3:0]   table_write;
  wire [3:0]   table_capture;
  wire [8:0]   table_addr;
  wire [15:0]  table_wdata;
  wire [15:0]  table_rdata;
  wire [15:0]  route_rdata0;
  wire [15:0]  route_rdata1;
  wire [15:0]  route_rdata2;
  wire [15:0]  route_rdata3;
  wire         table_busy;
  wire [3:0]   cfg_req;
  wire         cfg_write;
  wire [10:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [1:0]   cfg_wmask;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [3:0]   link_ack;
  wire [31:0]  link_rdata0;
  wire [31:0]  link_rdata1;
  wire [31:0]  link_rdata2;
  wire [31:0]  link_rdata3;
  wire         bist_busy;
  wire         bist_request;
  wire [3:0]   route_fail;
  wire [7:0]   link_fail;

  barito_er_ahb u_ahb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .time_next        (time_next),
    .error_next       (error_next),
    .time_preset      (time_preset),
    .time_divider     (time_divider),
    .port_enable_next (port_enable_next),
    .unrouted         (unrouted),
    .table_read       (table_read),
    .table_write      (table_write),
    .table_capture    (table_capture),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .table_busy       (table_busy),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_wmask        (cfg_wmask),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .macro_fail       ({link_fail, route_fail}),
    .bist_request     (bist_request)
  );

  // CONFIGURATION ANSWERS

  // Every unit drives zero but in the cycle of its own read answer, and the slave waits for each
  // answer before it sends the next request, so the answers are ORed into one bus. The ORs chain
  // from the south end of the strip to the slave at the north. The links between them are kept,
  // because synthesis would otherwise fold each bit into one wide OR, to which all four answers run.
  (* keep *) wire [15:0] route_rdata_from2 = route_rdata3 | route_rdata2;
  (* keep *) wire [15:0] route_rdata_from1 = route_rdata_from2 | route_rdata1;
  assign table_rdata = route_rdata_from1 | route_rdata0;

  (* keep *) wire link_ack_from2 = link_ack[3] | link_ack[2];
  (* keep *) wire link_ack_from1 = link_ack_from2 | link_ack[1];
  assign cfg_ack = link_ack_from1 | link_ack[0];

  (* keep *) wire [31:0] link_rdata_from2 = link_rdata3 | link_rdata2;
  (* keep *) wire [31:0] link_rdata_from1 = link_rdata_from2 | link_rdata1;
  assign cfg_rdata = link_rdata_from1 | link_rdata0;

  // BIST CONTROLLER

  wire [3:0]   input_empty;
  wire [15:0]  stream_idle;
  wire [3:0]   link_idle;
  wire         link_bist_en;
  wire         link_bist_men;
  wire         link_bist_wen;
  wire         link_bist_ren;
  wire [8:0]   link_bist_addr;
  wire [1:0]   link_bist_pattern;
  wire         link_bist_clear;
  wire         route_bist_en;
  wire         route_bist_men;
  wire         route_bist_wen;
  wire         route_bist_ren;
  wire [8:0]   route_bist_addr;
  wire [1:0]   route_bist_pattern;
  wire         route_bist_clear;

  // Full credits on every stream also mean that no credit pulse is still on its way back.
  wire drained = (&input_empty) & (&stream_idle) & (&link_idle) & ~table_busy;

  // The reset clears the controller's result just after an edge, through a reset tree that settles
  // later than the pins' output delay. This copy of the reset takes the same edge and holds both pins
  // low at once. In test_mode the reset pins follow rst_n directly, and the hold is open.
  wire         bist_done_held;
  wire         bist_fail_held;
  reg          status_allow;

  always @(posedge clk) begin
    status_allow <= test_mode | core_rst_n_next;
  end

  assign bist_done = bist_done_held & status_allow;
  assign bist_fail = bist_fail_held & status_allow;

  barito_er_bist_ctrl u_bist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_start         (bist_start),
    .request            (bist_request),
    .drained            (drained),
    .macro_fail         ({link_fail, route_fail}),
    .busy               (bist_busy),
    .done               (bist_done_held),
    .fail               (bist_fail_held),
    .link_bist_en       (link_bist_en),
    .link_bist_men      (link_bist_men),
    .link_bist_wen      (link_bist_wen),
    .link_bist_ren      (link_bist_ren),
    .link_bist_addr     (link_bist_addr),
    .link_bist_pattern  (link_bist_pattern),
    .link_bist_clear    (link_bist_clear),
    .route_bist_en      (route_bist_en),
    .route_bist_men     (route_bist_men),
    .route_bist_wen     (route_bist_wen),
    .route_bist_ren     (route_bist_ren),
    .route_bist_addr    (route_bist_addr),
    .route_bist_pattern (route_bist_pattern),
    .route_bist_clear   (route_bist_clear)
  );

  // INPUT PORTS

  wire [15:0]  stream_free;  // stream 4*i+p runs from input i to link p
  wire [15:0]  launch_load;
  wire [107:0] launch_event;
  wire [3:0]   launch_late;

  barito_er_input u_input0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_next    (core_rst_n_next),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .time_next     (time_next),
    .enable_next   (port_enable_next[0]),
    .in_valid      (in0_valid),
    .in_event      ({in0_data[31:7], in0_data[1:0]}),
    .in_ready      (in0_ready),
    .stream_free   (stream_free[3:0]),
    .launch_load   (launch_load[3:0]),
    .launch_event  (launch_event[26:0]),
    .launch_late   (launch_late[0]),
    .unrouted      (unrouted[0]),
    .empty         (input_empty[0]),
    .table_read    (table_read[0]),
    .table_write   (table_write[0]),
    .table_capture (table_capture[0]),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (route_rdata0),
    .bist_en       (route_bist_en),
    .bist_men      (route_bist_men),
    .bist_wen      (route_bist_wen),
    .bist_ren      (route_bist_ren),
    .bist_addr     (route_bist_addr),
    .bist_pattern  (route_bist_pattern),
    .bist_clear    (route_bist_clear),
    .bist_fail     (route_fail[0])
  );

  barito_er_input u_input1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_next    (core_rst_n_next),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .time_next     (time_next),
    .enable_next   (port_enable_next[1]),
    .in_valid      (in1_valid),
    .in_event      ({in1_data[31:7], in1_data[1:0]}),
    .in_ready      (in1_ready),
    .stream_free   (stream_free[7:4]),
    .launch_load   (launch_load[7:4]),
    .launch_event  (launch_event[53:27]),
    .launch_late   (launch_late[1]),
    .unrouted      (unrouted[1]),
    .empty         (input_empty[1]),
    .table_read    (table_read[1]),
    .table_write   (table_write[1]),
    .table_capture (table_capture[1]),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (route_rdata1),
    .bist_en       (route_bist_en),
    .bist_men      (route_bist_men),
    .bist_wen      (route_bist_wen),
    .bist_ren      (route_bist_ren),
    .bist_addr     (route_bist_addr),
    .bist_pattern  (route_bist_pattern),
    .bist_clear    (route_bist_clear),
    .bist_fail     (route_fail[1])
  );

  barito_er_input u_input2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_next    (core_rst_n_next),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .time_next     (time_next),
    .enable_next   (port_enable_next[2]),
    .in_valid      (in2_valid),
    .in_event      ({in2_data[31:7], in2_data[1:0]}),
    .in_ready      (in2_ready),
    .stream_free   (stream_free[11:8]),
    .launch_load   (launch_load[11:8]),
    .launch_event  (launch_event[80:54]),
    .launch_late   (launch_late[2]),
    .unrouted      (unrouted[2]),
    .empty         (input_empty[2]),
    .table_read    (table_read[2]),
    .table_write   (table_write[2]),
    .table_capture (table_capture[2]),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (route_rdata2),
    .bist_en       (route_bist_en),
    .bist_men      (route_bist_men),
    .bist_wen      (route_bist_wen),
    .bist_ren      (route_bist_ren),
    .bist_addr     (route_bist_addr),
    .bist_pattern  (route_bist_pattern),
    .bist_clear    (route_bist_clear),
    .bist_fail     (route_fail[2])
  );

  barito_er_input u_input3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_next    (core_rst_n_next),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .time_next     (time_next),
    .enable_next   (port_enable_next[3]),
    .in_valid      (in3_valid),
    .in_event      ({in3_data[31:7], in3_data[1:0]}),
    .in_ready      (in3_ready),
    .stream_free   (stream_free[15:12]),
    .launch_load   (launch_load[15:12]),
    .launch_event  (launch_event[107:81]),
    .launch_late   (launch_late[3]),
    .unrouted      (unrouted[3]),
    .empty         (input_empty[3]),
    .table_read    (table_read[3]),
    .table_write   (table_write[3]),
    .table_capture (table_capture[3]),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (route_rdata3),
    .bist_en       (route_bist_en),
    .bist_men      (route_bist_men),
    .bist_wen      (route_bist_wen),
    .bist_ren      (route_bist_ren),
    .bist_addr     (route_bist_addr),
    .bist_pattern  (route_bist_pattern),
    .bist_clear    (route_bist_clear),
    .bist_fail     (route_fail[3])
  );

  // SPINE

  wire [15:0]  stream_valid;
  wire [511:0] stream_data;
  wire [15:0]  stream_late;
  wire [15:0]  stream_credit;

  barito_er_launch u_launch0_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[0]),
    .load_event   (launch_event[26:0]),
    .load_late    (launch_late[0]),
    .credit       (stream_credit[0]),
    .free         (stream_free[0]),
    .idle         (stream_idle[0]),
    .stream_valid (stream_valid[0]),
    .stream_data  (stream_data[31:0]),
    .stream_late  (stream_late[0])
  );

  barito_er_launch u_launch0_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[1]),
    .load_event   (launch_event[26:0]),
    .load_late    (launch_late[0]),
    .credit       (stream_credit[1]),
    .free         (stream_free[1]),
    .idle         (stream_idle[1]),
    .stream_valid (stream_valid[1]),
    .stream_data  (stream_data[63:32]),
    .stream_late  (stream_late[1])
  );

  barito_er_launch u_launch0_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[2]),
    .load_event   (launch_event[26:0]),
    .load_late    (launch_late[0]),
    .credit       (stream_credit[2]),
    .free         (stream_free[2]),
    .idle         (stream_idle[2]),
    .stream_valid (stream_valid[2]),
    .stream_data  (stream_data[95:64]),
    .stream_late  (stream_late[2])
  );

  barito_er_launch u_launch0_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[3]),
    .load_event   (launch_event[26:0]),
    .load_late    (launch_late[0]),
    .credit       (stream_credit[3]),
    .free         (stream_free[3]),
    .idle         (stream_idle[3]),
    .stream_valid (stream_valid[3]),
    .stream_data  (stream_data[127:96]),
    .stream_late  (stream_late[3])
  );

  barito_er_launch u_launch1_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[4]),
    .load_event   (launch_event[53:27]),
    .load_late    (launch_late[1]),
    .credit       (stream_credit[4]),
    .free         (stream_free[4]),
    .idle         (stream_idle[4]),
    .stream_valid (stream_valid[4]),
    .stream_data  (stream_data[159:128]),
    .stream_late  (stream_late[4])
  );

  barito_er_launch u_launch1_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[5]),
    .load_event   (launch_event[53:27]),
    .load_late    (launch_late[1]),
    .credit       (stream_credit[5]),
    .free         (stream_free[5]),
    .idle         (stream_idle[5]),
    .stream_valid (stream_valid[5]),
    .stream_data  (stream_data[191:160]),
    .stream_late  (stream_late[5])
  );

  barito_er_launch u_launch1_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[6]),
    .load_event   (launch_event[53:27]),
    .load_late    (launch_late[1]),
    .credit       (stream_credit[6]),
    .free         (stream_free[6]),
    .idle         (stream_idle[6]),
    .stream_valid (stream_valid[6]),
    .stream_data  (stream_data[223:192]),
    .stream_late  (stream_late[6])
  );

  barito_er_launch u_launch1_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[7]),
    .load_event   (launch_event[53:27]),
    .load_late    (launch_late[1]),
    .credit       (stream_credit[7]),
    .free         (stream_free[7]),
    .idle         (stream_idle[7]),
    .stream_valid (stream_valid[7]),
    .stream_data  (stream_data[255:224]),
    .stream_late  (stream_late[7])
  );

  barito_er_launch u_launch2_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[8]),
    .load_event   (launch_event[80:54]),
    .load_late    (launch_late[2]),
    .credit       (stream_credit[8]),
    .free         (stream_free[8]),
    .idle         (stream_idle[8]),
    .stream_valid (stream_valid[8]),
    .stream_data  (stream_data[287:256]),
    .stream_late  (stream_late[8])
  );

  barito_er_launch u_launch2_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[9]),
    .load_event   (launch_event[80:54]),
    .load_late    (launch_late[2]),
    .credit       (stream_credit[9]),
    .free         (stream_free[9]),
    .idle         (stream_idle[9]),
    .stream_valid (stream_valid[9]),
    .stream_data  (stream_data[319:288]),
    .stream_late  (stream_late[9])
  );

  barito_er_launch u_launch2_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[10]),
    .load_event   (launch_event[80:54]),
    .load_late    (launch_late[2]),
    .credit       (stream_credit[10]),
    .free         (stream_free[10]),
    .idle         (stream_idle[10]),
    .stream_valid (stream_valid[10]),
    .stream_data  (stream_data[351:320]),
    .stream_late  (stream_late[10])
  );

  barito_er_launch u_launch2_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[11]),
    .load_event   (launch_event[80:54]),
    .load_late    (launch_late[2]),
    .credit       (stream_credit[11]),
    .free         (stream_free[11]),
    .idle         (stream_idle[11]),
    .stream_valid (stream_valid[11]),
    .stream_data  (stream_data[383:352]),
    .stream_late  (stream_late[11])
  );

  barito_er_launch u_launch3_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[12]),
    .load_event   (launch_event[107:81]),
    .load_late    (launch_late[3]),
    .credit       (stream_credit[12]),
    .free         (stream_free[12]),
    .idle         (stream_idle[12]),
    .stream_valid (stream_valid[12]),
    .stream_data  (stream_data[415:384]),
    .stream_late  (stream_late[12])
  );

  barito_er_launch u_launch3_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[13]),
    .load_event   (launch_event[107:81]),
    .load_late    (launch_late[3]),
    .credit       (stream_credit[13]),
    .free         (stream_free[13]),
    .idle         (stream_idle[13]),
    .stream_valid (stream_valid[13]),
    .stream_data  (stream_data[447:416]),
    .stream_late  (stream_late[13])
  );

  barito_er_launch u_launch3_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[14]),
    .load_event   (launch_event[107:81]),
    .load_late    (launch_late[3]),
    .credit       (stream_credit[14]),
    .free         (stream_free[14]),
    .idle         (stream_idle[14]),
    .stream_valid (stream_valid[14]),
    .stream_data  (stream_data[479:448]),
    .stream_late  (stream_late[14])
  );

  barito_er_launch u_launch3_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_next    (time_next),
    .load         (launch_load[15]),
    .load_event   (launch_event[107:81]),
    .load_late    (launch_late[3]),
    .credit       (stream_credit[15]),
    .free         (stream_free[15]),
    .idle         (stream_idle[15]),
    .stream_valid (stream_valid[15]),
    .stream_data  (stream_data[511:480]),
    .stream_late  (stream_late[15])
  );

  // LINK PARTITIONS

  barito_link u_link0 (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .time_next    (time_next),
    .in0_valid    (stream_valid[0]),
    .in0_data     (stream_data[31:0]),
    .in0_late     (stream_late[0]),
    .in0_credit   (stream_credit[0]),
    .in1_valid    (stream_valid[4]),
    .in1_data     (stream_data[159:128]),
    .in1_late     (stream_late[4]),
    .in1_credit   (stream_credit[4]),
    .in2_valid    (stream_valid[8]),
    .in2_data     (stream_data[287:256]),
    .in2_late     (stream_late[8]),
    .in2_credit   (stream_credit[8]),
    .in3_valid    (stream_valid[12]),
    .in3_data     (stream_data[415:384]),
    .in3_late     (stream_late[12]),
    .in3_credit   (stream_credit[12]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (link_ack[0]),
    .cfg_rdata    (link_rdata0),
    .bist_en      (link_bist_en),
    .bist_men     (link_bist_men),
    .bist_wen     (link_bist_wen),
    .bist_ren     (link_bist_ren),
    .bist_addr    (link_bist_addr),
    .bist_pattern (link_bist_pattern),
    .bist_clear   (link_bist_clear),
    .bist_fail    (link_fail[1:0]),
    .idle         (link_idle[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .link_valid   (link0_valid),
    .link_data    (link0_data),
    .link_ready   (link0_ready)
  );

  barito_link u_link1 (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .time_next    (time_next),
    .in0_valid    (stream_valid[1]),
    .in0_data     (stream_data[63:32]),
    .in0_late     (stream_late[1]),
    .in0_credit   (stream_credit[1]),
    .in1_valid    (stream_valid[5]),
    .in1_data     (stream_data[191:160]),
    .in1_late     (stream_late[5]),
    .in1_credit   (stream_credit[5]),
    .in2_valid    (stream_valid[9]),
    .in2_data     (stream_data[319:288]),
    .in2_late     (stream_late[9]),
    .in2_credit   (stream_credit[9]),
    .in3_valid    (stream_valid[13]),
    .in3_data     (stream_data[447:416]),
    .in3_late     (stream_late[13]),
    .in3_credit   (stream_credit[13]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (link_ack[1]),
    .cfg_rdata    (link_rdata1),
    .bist_en      (link_bist_en),
    .bist_men     (link_bist_men),
    .bist_wen     (link_bist_wen),
    .bist_ren     (link_bist_ren),
    .bist_addr    (link_bist_addr),
    .bist_pattern (link_bist_pattern),
    .bist_clear   (link_bist_clear),
    .bist_fail    (link_fail[3:2]),
    .idle         (link_idle[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .link_valid   (link1_valid),
    .link_data    (link1_data),
    .link_ready   (link1_ready)
  );

  barito_link u_link2 (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .time_next    (time_next),
    .in0_valid    (stream_valid[2]),
    .in0_data     (stream_data[95:64]),
    .in0_late     (stream_late[2]),
    .in0_credit   (stream_credit[2]),
    .in1_valid    (stream_valid[6]),
    .in1_data     (stream_data[223:192]),
    .in1_late     (stream_late[6]),
    .in1_credit   (stream_credit[6]),
    .in2_valid    (stream_valid[10]),
    .in2_data     (stream_data[351:320]),
    .in2_late     (stream_late[10]),
    .in2_credit   (stream_credit[10]),
    .in3_valid    (stream_valid[14]),
    .in3_data     (stream_data[479:448]),
    .in3_late     (stream_late[14]),
    .in3_credit   (stream_credit[14]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (link_ack[2]),
    .cfg_rdata    (link_rdata2),
    .bist_en      (link_bist_en),
    .bist_men     (link_bist_men),
    .bist_wen     (link_bist_wen),
    .bist_ren     (link_bist_ren),
    .bist_addr    (link_bist_addr),
    .bist_pattern (link_bist_pattern),
    .bist_clear   (link_bist_clear),
    .bist_fail    (link_fail[5:4]),
    .idle         (link_idle[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .link_valid   (link2_valid),
    .link_data    (link2_data),
    .link_ready   (link2_ready)
  );

  barito_link u_link3 (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .time_next    (time_next),
    .in0_valid    (stream_valid[3]),
    .in0_data     (stream_data[127:96]),
    .in0_late     (stream_late[3]),
    .in0_credit   (stream_credit[3]),
    .in1_valid    (stream_valid[7]),
    .in1_data     (stream_data[255:224]),
    .in1_late     (stream_late[7]),
    .in1_credit   (stream_credit[7]),
    .in2_valid    (stream_valid[11]),
    .in2_data     (stream_data[383:352]),
    .in2_late     (stream_late[11]),
    .in2_credit   (stream_credit[11]),
    .in3_valid    (stream_valid[15]),
    .in3_data     (stream_data[511:480]),
    .in3_late     (stream_late[15]),
    .in3_credit   (stream_credit[15]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (link_ack[3]),
    .cfg_rdata    (link_rdata3),
    .bist_en      (link_bist_en),
    .bist_men     (link_bist_men),
    .bist_wen     (link_bist_wen),
    .bist_ren     (link_bist_ren),
    .bist_addr    (link_bist_addr),
    .bist_pattern (link_bist_pattern),
    .bist_clear   (link_bist_clear),
    .bist_fail    (link_fail[7:6]),
    .idle         (link_idle[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .link_valid   (link3_valid),
    .link_data    (link3_data),
    .link_ready   (link3_ready)
  );

endmodule
