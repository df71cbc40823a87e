// Configuration answer path of the RTL against release 1.2's, fed the same inputs.
module release_answer_miter (
  input          clk,
  input          reset_n,
  input          test_mode,
  input          scan_en,
  input          ahb_hsel,
  input  [15:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  input  [11:0]  time_next,
  input  [11:0]  error_next,
  input          bist_start,
  input          bist_done,
  input          bist_fail,
  input          bist_busy,
  input  [3:0]   route_fail,
  input  [7:0]   link_fail,
  input  [3:0]   unrouted,
  input  [3:0]   route_read_valid,
  input  [3:0]   route_capture_load,
  input  [63:0]  route_sram_dout,
  input  [127:0] link_table_read0,
  input  [127:0] link_table_read1,
  input  [3:0]   link_insert_dropped,
  input  [3:0]   link_head_dropped,
  input  [3:0]   link_withdraw,
  input  [3:0]   link_transfer,
  input  [27:0]  link_level
);

  // DESIGNS

  wire [364:0] gold_out;
  wire [364:0] gate_out;

  gold_cut gold (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (gold_out[0]),
    .ahb_hrdata             (gold_out[32:1]),
    .ahb_hresp              (gold_out[33]),
    .time_next              (time_next),
    .error_next             (error_next),
    .time_preset            (gold_out[45:34]),
    .time_divider           (gold_out[61:46]),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .cut_bist_busy          (bist_busy),
    .cut_route_fail         (route_fail),
    .cut_link_fail          (link_fail),
    .cut_bist_request       (gold_out[62]),
    .cut_unrouted           (unrouted),
    .cut_port_enable_next   (gold_out[66:63]),
    .cut_table_read         (gold_out[70:67]),
    .cut_table_write        (gold_out[74:71]),
    .cut_table_capture      (gold_out[78:75]),
    .cut_table_addr         (gold_out[87:79]),
    .cut_table_wdata        (gold_out[103:88]),
    .cut_table_busy         (gold_out[104]),
    .route_read_valid       (route_read_valid),
    .route_capture_load     (route_capture_load),
    .route_sram_dout        (route_sram_dout),
    .route_capture_word     (gold_out[168:105]),
    .link_table_read0       (link_table_read0),
    .link_table_read1       (link_table_read1),
    .link_insert_dropped    (link_insert_dropped),
    .link_head_dropped      (link_head_dropped),
    .link_withdraw          (link_withdraw),
    .link_transfer          (link_transfer),
    .link_level             (link_level),
    .link_table_next        (gold_out[172:169]),
    .link_table_op          (gold_out[176:173]),
    .link_table_sram        (gold_out[180:177]),
    .link_table_write       (gold_out[184:181]),
    .link_table_word        (gold_out[220:185]),
    .link_table_wdata       (gold_out[348:221]),
    .link_table_wmask       (gold_out[356:349]),
    .link_table_read_return (gold_out[360:357]),
    .link_busy              (gold_out[364:361])
  );

  gate_cut gate (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (gate_out[0]),
    .ahb_hrdata             (gate_out[32:1]),
    .ahb_hresp              (gate_out[33]),
    .time_next              (time_next),
    .error_next             (error_next),
    .time_preset            (gate_out[45:34]),
    .time_divider           (gate_out[61:46]),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .cut_bist_busy          (bist_busy),
    .cut_route_fail         (route_fail),
    .cut_link_fail          (link_fail),
    .cut_bist_request       (gate_out[62]),
    .cut_unrouted           (unrouted),
    .cut_port_enable_next   (gate_out[66:63]),
    .cut_table_read         (gate_out[70:67]),
    .cut_table_write        (gate_out[74:71]),
    .cut_table_capture      (gate_out[78:75]),
    .cut_table_addr         (gate_out[87:79]),
    .cut_table_wdata        (gate_out[103:88]),
    .cut_table_busy         (gate_out[104]),
    .route_read_valid       (route_read_valid),
    .route_capture_load     (route_capture_load),
    .route_sram_dout        (route_sram_dout),
    .route_capture_word     (gate_out[168:105]),
    .link_table_read0       (link_table_read0),
    .link_table_read1       (link_table_read1),
    .link_insert_dropped    (link_insert_dropped),
    .link_head_dropped      (link_head_dropped),
    .link_withdraw          (link_withdraw),
    .link_transfer          (link_transfer),
    .link_level             (link_level),
    .link_table_next        (gate_out[172:169]),
    .link_table_op          (gate_out[176:173]),
    .link_table_sram        (gate_out[180:177]),
    .link_table_write       (gate_out[184:181]),
    .link_table_word        (gate_out[220:185]),
    .link_table_wdata       (gate_out[348:221]),
    .link_table_wmask       (gate_out[356:349]),
    .link_table_read_return (gate_out[360:357]),
    .link_busy              (gate_out[364:361])
  );

  // ENVIRONMENT HISTORY

  reg started = 1'b0;
  reg data_phase;                       // a transfer to this slave is in its data phase
  reg reset_last = 1'b1;
  reg okay_after_reset = 1'b0;          // second cycle after release, behind a free bus and no address phase

  always @(posedge clk) begin
    started <= 1'b1;
    reset_last <= !reset_n;
    okay_after_reset <= reset_n && reset_last && ahb_hready && !(ahb_hsel && ahb_htrans[1]);
    if (!reset_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // ENVIRONMENT RULES

  // Both sides start in reset. In a data phase of its own the slave's hreadyout is the bus's hready,
  // as AHB-Lite's multiplexor makes it, so the master starts no transfer before the slave is ready.
  // The test inputs stay low, so every clock gate opens on its functional enable alone.
  always @* begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!test_mode);
    assume (!scan_en);
    if (reset_n && data_phase) begin
      assume (ahb_hready == gate.ahb_hreadyout);
    end
  end

  // OUTPUTS

  // The AHB-Lite pins first, so that a failure names them, then every other output of the cut.
  always @* begin
    assert (gold_out[0] == gate_out[0]);
    assert (gold_out[32:1] == gate_out[32:1]);
    // Release 1.2 answers the second cycle after release with ERROR even when no data phase was
    // pending, where this release gives OKAY (interface, section AHB-Lite slave).
    if (okay_after_reset && reset_n) begin
      assert (gold_out[33] && !gate_out[33]);
    end else begin
      assert (gold_out[33] == gate_out[33]);
    end
    assert (gold_out[104:34] == gate_out[104:34]);
    assert (gold_out[168:105] == gate_out[168:105]);
    assert (gold_out[364:169] == gate_out[364:169]);
  end

  // The lemmas are left out of the bounded run, so that a failure there is one of the outputs.
`ifdef STATE_LEMMAS

  // PARTITION PORTS AND READ REGISTERS

  wire [3:0] in_flight;                 // a request to the partition is in flight
  wire [3:0] table_answer;              // a routing table's answer mask is open

  assign in_flight[0] = gate.u_ahb.request[0] | gate.u_port0.u_cfg.request | gate.u_port0.u_cfg.table_op_q | gate.u_port0.u_cfg.read_return | gate.u_port0.u_cfg.read_done | gate.u_port0.u_cfg.ack_q;
  assign in_flight[1] = gate.u_ahb.request[1] | gate.u_port1.u_cfg.request | gate.u_port1.u_cfg.table_op_q | gate.u_port1.u_cfg.read_return | gate.u_port1.u_cfg.read_done | gate.u_port1.u_cfg.ack_q;
  assign in_flight[2] = gate.u_ahb.request[2] | gate.u_port2.u_cfg.request | gate.u_port2.u_cfg.table_op_q | gate.u_port2.u_cfg.read_return | gate.u_port2.u_cfg.read_done | gate.u_port2.u_cfg.ack_q;
  assign in_flight[3] = gate.u_ahb.request[3] | gate.u_port3.u_cfg.request | gate.u_port3.u_cfg.table_op_q | gate.u_port3.u_cfg.read_return | gate.u_port3.u_cfg.read_done | gate.u_port3.u_cfg.ack_q;
  assign table_answer[0] = gate.u_read0.table_answer;
  assign table_answer[1] = gate.u_read1.table_answer;
  assign table_answer[2] = gate.u_read2.table_answer;
  assign table_answer[3] = gate.u_read3.table_answer;

  // Every stage of a table or partition access that the slave has taken, from its decode to its
  // answer. Exactly one transfer is served at a time.
  wire [38:0] stages = {gate.u_ahb.decode, gate.u_ahb.request, gate.u_ahb.answered,
                        gate.u_ahb.route_read, gate.u_ahb.route_write, gate.u_ahb.route_capture, gate.u_ahb.route_return,
                        gate.u_port0.u_cfg.request, gate.u_port0.u_cfg.table_op_q, gate.u_port0.u_cfg.read_return, gate.u_port0.u_cfg.read_done, gate.u_port0.u_cfg.ack_q,
                        gate.u_port1.u_cfg.request, gate.u_port1.u_cfg.table_op_q, gate.u_port1.u_cfg.read_return, gate.u_port1.u_cfg.read_done, gate.u_port1.u_cfg.ack_q,
                        gate.u_port2.u_cfg.request, gate.u_port2.u_cfg.table_op_q, gate.u_port2.u_cfg.read_return, gate.u_port2.u_cfg.read_done, gate.u_port2.u_cfg.ack_q,
                        gate.u_port3.u_cfg.request, gate.u_port3.u_cfg.table_op_q, gate.u_port3.u_cfg.read_return, gate.u_port3.u_cfg.read_done, gate.u_port3.u_cfg.ack_q};

  // STATE LEMMAS

  // Registers that both releases hold are equal. The rest relate the new answer registers to the
  // requests in flight, of which there is at most one. These hold in every reachable state and make
  // the induction step close.
  always @* begin
    if (reset_n) begin
      assert (gold.u_ahb.decode == gate.u_ahb.decode);
      assert (gold.u_ahb.address == gate.u_ahb.address);
      assert (gold.u_ahb.writing == gate.u_ahb.writing);
      assert (gold.u_ahb.half == gate.u_ahb.half);
      assert (gold.u_ahb.wdata == gate.u_ahb.wdata);
      assert (gold.u_ahb.port_enable == gate.u_ahb.port_enable);
      assert (gold.u_ahb.preset == gate.u_ahb.preset);
      assert (gold.u_ahb.divider == gate.u_ahb.divider);
      assert (gold.u_ahb.g_unrouted[0].count == gate.u_ahb.g_unrouted[0].count);
      assert (gold.u_ahb.g_unrouted[1].count == gate.u_ahb.g_unrouted[1].count);
      assert (gold.u_ahb.g_unrouted[2].count == gate.u_ahb.g_unrouted[2].count);
      assert (gold.u_ahb.g_unrouted[3].count == gate.u_ahb.g_unrouted[3].count);
      assert (gold.u_ahb.route_read == gate.u_ahb.route_read);
      assert (gold.u_ahb.route_write == gate.u_ahb.route_write);
      assert (gold.u_ahb.route_capture == gate.u_ahb.route_capture);
      assert (gold.u_ahb.route_return == gate.u_ahb.route_return);
      assert (gold.u_ahb.request == gate.u_ahb.request);
      assert (gold.u_ahb.request_write == gate.u_ahb.request_write);
      assert (gold.u_ahb.request_addr == gate.u_ahb.request_addr);
      assert (gold.u_ahb.request_mask == gate.u_ahb.request_mask);
      assert (gold.u_ahb.waiting == gate.u_ahb.waiting);
      assert (gold.u_ahb.answered == gate.u_ahb.answered);
      assert (gold.u_ahb.ready_out == gate.u_ahb.ready_out);
      if (okay_after_reset) begin
        assert (gold.u_ahb.resp_out && !gate.u_ahb.resp_out);
      end else begin
        assert (gold.u_ahb.resp_out == gate.u_ahb.resp_out);
      end
      assert (gold.u_ahb.rdata_out == gate.u_ahb.rdata_out);
      if (gate.u_ahb.answered && !gate.u_ahb.request_write) begin
        assert (gold.u_ahb.answer == gate.u_ahb.answer);
      end
      if (stages != 39'd0) begin
        assert (data_phase);
        assert (!gate.u_ahb.ready_out);
      end
      assert ((stages & (stages - 39'd1)) == 39'd0);
      assert ((table_answer & (table_answer - 4'd1)) == 4'd0);
      assert (gate.u_ahb.route_return == (table_answer != 4'd0));
    end
  end

  always @* begin
    if (reset_n) begin
      assert (gold.u_port0.u_cfg.request == gate.u_port0.u_cfg.request);
      assert (gold.u_port0.u_cfg.write_q == gate.u_port0.u_cfg.write_q);
      assert (gold.u_port0.u_cfg.address_q == gate.u_port0.u_cfg.address_q);
      assert (gold.u_port0.u_cfg.wdata_q == gate.u_port0.u_cfg.wdata_q);
      assert (gold.u_port0.u_cfg.wmask_q == gate.u_port0.u_cfg.wmask_q);
      assert (gold.u_port0.u_cfg.table_op_q == gate.u_port0.u_cfg.table_op_q);
      assert (gold.u_port0.u_cfg.read_return == gate.u_port0.u_cfg.read_return);
      assert (gold.u_port0.u_cfg.read_done == gate.u_port0.u_cfg.read_done);
      assert (gold.u_port0.u_cfg.late_increment == gate.u_port0.u_cfg.late_increment);
      assert (gold.u_port0.u_cfg.sent_increment == gate.u_port0.u_cfg.sent_increment);
      assert (gold.u_port0.u_cfg.late_drops == gate.u_port0.u_cfg.late_drops);
      assert (gold.u_port0.u_cfg.sent == gate.u_port0.u_cfg.sent);
      assert (gold.u_port0.u_cfg.ack_q == gate.u_port0.u_cfg.ack_q);
      if (gate.u_port0.u_cfg.ack_q && !gate.u_port0.u_cfg.write_q) begin
        assert (gold.u_port0.u_cfg.rdata_q == gate.u_port0.u_cfg.rdata_q);
      end else begin
        assert (gate.u_port0.u_cfg.rdata_q == 32'd0);
      end
      if (in_flight[0]) begin
        assert (gold.u_ahb.target == 4'b0001);
        assert (gate.u_ahb.waiting);
      end
      assert (gold.u_port1.u_cfg.request == gate.u_port1.u_cfg.request);
      assert (gold.u_port1.u_cfg.write_q == gate.u_port1.u_cfg.write_q);
      assert (gold.u_port1.u_cfg.address_q == gate.u_port1.u_cfg.address_q);
      assert (gold.u_port1.u_cfg.wdata_q == gate.u_port1.u_cfg.wdata_q);
      assert (gold.u_port1.u_cfg.wmask_q == gate.u_port1.u_cfg.wmask_q);
      assert (gold.u_port1.u_cfg.table_op_q == gate.u_port1.u_cfg.table_op_q);
      assert (gold.u_port1.u_cfg.read_return == gate.u_port1.u_cfg.read_return);
      assert (gold.u_port1.u_cfg.read_done == gate.u_port1.u_cfg.read_done);
      assert (gold.u_port1.u_cfg.late_increment == gate.u_port1.u_cfg.late_increment);
      assert (gold.u_port1.u_cfg.sent_increment == gate.u_port1.u_cfg.sent_increment);
      assert (gold.u_port1.u_cfg.late_drops == gate.u_port1.u_cfg.late_drops);
      assert (gold.u_port1.u_cfg.sent == gate.u_port1.u_cfg.sent);
      assert (gold.u_port1.u_cfg.ack_q == gate.u_port1.u_cfg.ack_q);
      if (gate.u_port1.u_cfg.ack_q && !gate.u_port1.u_cfg.write_q) begin
        assert (gold.u_port1.u_cfg.rdata_q == gate.u_port1.u_cfg.rdata_q);
      end else begin
        assert (gate.u_port1.u_cfg.rdata_q == 32'd0);
      end
      if (in_flight[1]) begin
        assert (gold.u_ahb.target == 4'b0010);
        assert (gate.u_ahb.waiting);
      end
      assert (gold.u_port2.u_cfg.request == gate.u_port2.u_cfg.request);
      assert (gold.u_port2.u_cfg.write_q == gate.u_port2.u_cfg.write_q);
      assert (gold.u_port2.u_cfg.address_q == gate.u_port2.u_cfg.address_q);
      assert (gold.u_port2.u_cfg.wdata_q == gate.u_port2.u_cfg.wdata_q);
      assert (gold.u_port2.u_cfg.wmask_q == gate.u_port2.u_cfg.wmask_q);
      assert (gold.u_port2.u_cfg.table_op_q == gate.u_port2.u_cfg.table_op_q);
      assert (gold.u_port2.u_cfg.read_return == gate.u_port2.u_cfg.read_return);
      assert (gold.u_port2.u_cfg.read_done == gate.u_port2.u_cfg.read_done);
      assert (gold.u_port2.u_cfg.late_increment == gate.u_port2.u_cfg.late_increment);
      assert (gold.u_port2.u_cfg.sent_increment == gate.u_port2.u_cfg.sent_increment);
      assert (gold.u_port2.u_cfg.late_drops == gate.u_port2.u_cfg.late_drops);
      assert (gold.u_port2.u_cfg.sent == gate.u_port2.u_cfg.sent);
      assert (gold.u_port2.u_cfg.ack_q == gate.u_port2.u_cfg.ack_q);
      if (gate.u_port2.u_cfg.ack_q && !gate.u_port2.u_cfg.write_q) begin
        assert (gold.u_port2.u_cfg.rdata_q == gate.u_port2.u_cfg.rdata_q);
      end else begin
        assert (gate.u_port2.u_cfg.rdata_q == 32'd0);
      end
      if (in_flight[2]) begin
        assert (gold.u_ahb.target == 4'b0100);
        assert (gate.u_ahb.waiting);
      end
      assert (gold.u_port3.u_cfg.request == gate.u_port3.u_cfg.request);
      assert (gold.u_port3.u_cfg.write_q == gate.u_port3.u_cfg.write_q);
      assert (gold.u_port3.u_cfg.address_q == gate.u_port3.u_cfg.address_q);
      assert (gold.u_port3.u_cfg.wdata_q == gate.u_port3.u_cfg.wdata_q);
      assert (gold.u_port3.u_cfg.wmask_q == gate.u_port3.u_cfg.wmask_q);
      assert (gold.u_port3.u_cfg.table_op_q == gate.u_port3.u_cfg.table_op_q);
      assert (gold.u_port3.u_cfg.read_return == gate.u_port3.u_cfg.read_return);
      assert (gold.u_port3.u_cfg.read_done == gate.u_port3.u_cfg.read_done);
      assert (gold.u_port3.u_cfg.late_increment == gate.u_port3.u_cfg.late_increment);
      assert (gold.u_port3.u_cfg.sent_increment == gate.u_port3.u_cfg.sent_increment);
      assert (gold.u_port3.u_cfg.late_drops == gate.u_port3.u_cfg.late_drops);
      assert (gold.u_port3.u_cfg.sent == gate.u_port3.u_cfg.sent);
      assert (gold.u_port3.u_cfg.ack_q == gate.u_port3.u_cfg.ack_q);
      if (gate.u_port3.u_cfg.ack_q && !gate.u_port3.u_cfg.write_q) begin
        assert (gold.u_port3.u_cfg.rdata_q == gate.u_port3.u_cfg.rdata_q);
      end else begin
        assert (gate.u_port3.u_cfg.rdata_q == 32'd0);
      end
      if (in_flight[3]) begin
        assert (gold.u_ahb.target == 4'b1000);
        assert (gate.u_ahb.waiting);
      end
      assert (gold.u_read0.table_data == gate.u_read0.table_data);
      assert (gold.u_read0.capture_word == gate.u_read0.capture_word);
      if (table_answer[0]) begin
        assert (gate.u_ahb.address[12:11] == 2'd0);
      end
      assert (gold.u_read1.table_data == gate.u_read1.table_data);
      assert (gold.u_read1.capture_word == gate.u_read1.capture_word);
      if (table_answer[1]) begin
        assert (gate.u_ahb.address[12:11] == 2'd1);
      end
      assert (gold.u_read2.table_data == gate.u_read2.table_data);
      assert (gold.u_read2.capture_word == gate.u_read2.capture_word);
      if (table_answer[2]) begin
        assert (gate.u_ahb.address[12:11] == 2'd2);
      end
      assert (gold.u_read3.table_data == gate.u_read3.table_data);
      assert (gold.u_read3.capture_word == gate.u_read3.capture_word);
      if (table_answer[3]) begin
        assert (gate.u_ahb.address[12:11] == 2'd3);
      end
    end
  end

`endif

endmodule
