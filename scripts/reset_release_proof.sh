#!/bin/bash
set -euo pipefail
change=$1
out=$(realpath -m "$2")
depth=${DEPTH:-10}
time_limit=${TIME_LIMIT:-1800}
unit=rtl/barito_reset_sync.v
rm -rf "$out"
mkdir -p "$out"

# CHANGED PARTITION
# The partition with the changed synchronizer gets its own module names, and every other unit is
# shared by both sides.
file=$(sed -n '1s/^# //p' "$change")
[ "$file" = "$unit" ] || { echo "$change edits $file, not $unit"; exit 1; }
sed -f "$change" "$unit" > "$out/changed_lines.v"
changed=$(diff "$unit" "$out/changed_lines.v" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || { echo "$change changes $changed lines of $unit, not one"; exit 1; }
sed 's/^module barito_reset_sync (/module barito_reset_sync_changed (/' "$out/changed_lines.v" > "$out/changed_sync.v"
sed -e 's/^module barito_link #(/module barito_link_changed #(/' \
    -e 's/^  barito_reset_sync u_reset_sync (/  barito_reset_sync_changed u_reset_sync (/' rtl/barito_link.v > "$out/changed_link.v"
grep -q 'barito_reset_sync_changed u_reset_sync' "$out/changed_link.v" || { echo "no u_reset_sync in rtl/barito_link.v"; exit 1; }

# CLOCK GATE MODEL
# The gate as its cell works, a latch that is open while the clock is low and an AND.
cat > "$out/clock_gate.v" <<'MODEL'
module barito_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign gated_clk = clk & open;

endmodule
MODEL

# SRAM MODEL
# The read data is cut free and shared by both sides. Every operation that reaches the macro, on
# either port, is kept for the last DEPTH cycles, so the state compare also covers the operations
# made before it, and the macros of both sides must have seen the same ones.
operation_bits=76
cat > "$out/sram_model.v" <<MODEL
module barito_sram_512x32 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [31:0] din,
  input  [31:0] bm,
  output [31:0] dout,
  input         bist_clk,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [31:0] bist_din,
  input  [31:0] bist_bm
);

  (* keep *) wire [31:0] read_word;
  assign dout = read_word;

  wire access = bist_en ? bist_men : men;
  wire [$((operation_bits - 2)):0] port_pins = bist_en ? {bist_wen, bist_ren, bist_addr, bist_din, bist_bm}
                                                        : {wen, ren, addr, din, bm};
  wire [$((operation_bits - 1)):0] operation = access ? {bist_en, port_pins} : $operation_bits'd0;

  reg [$((operation_bits * depth - 1)):0] operations = 0;

  always @(posedge clk)
    operations <= {operations, operation};

endmodule
MODEL

# SIDES
# Each side is a partition as the top wires it to its reset and to the BIST controller, the only
# reader of its idle output. The controller and the top's own registers leave reset through a
# second synchronizer on the same input, which equals the unchanged partition's own.
side() {
    cat <<SIDE
module $1_side (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [11:0] time_next,
  input         in0_valid,
  input  [31:0] in0_data,
  input         in0_late,
  input         in1_valid,
  input  [31:0] in1_data,
  input         in1_late,
  input         in2_valid,
  input  [31:0] in2_data,
  input         in2_late,
  input         in3_valid,
  input  [31:0] in3_data,
  input         in3_late,
  input         cfg_req,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [1:0]  cfg_wmask,
  input  [1:0]  scan_in,
  input         link_ready,
  input         bist_start,
  input         bist_request,
  input         other_drained,
  input  [9:0]  other_fail,
  output [94:0] observed
);

  wire        core_rst_n;
  wire [3:0]  credit;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [1:0]  link_fail;
  wire        idle;
  wire [1:0]  scan_out;
  wire        link_valid;
  wire [31:0] link_data;
  wire        busy;
  wire        done;
  wire        fail;
  wire        link_bist_en;
  wire        link_bist_men;
  wire        link_bist_wen;
  wire        link_bist_ren;
  wire [8:0]  link_bist_addr;
  wire [1:0]  link_bist_pattern;
  wire        link_bist_clear;
  wire        route_bist_en;
  wire        route_bist_men;
  wire        route_bist_wen;
  wire        route_bist_ren;
  wire [8:0]  route_bist_addr;
  wire [1:0]  route_bist_pattern;
  wire        route_bist_clear;

  barito_reset_sync u_retime (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  barito_er_bist_ctrl u_bist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_start         (bist_start),
    .request            (bist_request),
    .drained            (other_drained & idle),
    .macro_fail         ({other_fail[9:4], link_fail, other_fail[3:0]}),
    .busy               (busy),
    .done               (done),
    .fail               (fail),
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

  $2 u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .time_next    (time_next),
    .in0_valid    (in0_valid),
    .in0_data     (in0_data),
    .in0_late     (in0_late),
    .in0_credit   (credit[0]),
    .in1_valid    (in1_valid),
    .in1_data     (in1_data),
    .in1_late     (in1_late),
    .in1_credit   (credit[1]),
    .in2_valid    (in2_valid),
    .in2_data     (in2_data),
    .in2_late     (in2_late),
    .in2_credit   (credit[2]),
    .in3_valid    (in3_valid),
    .in3_data     (in3_data),
    .in3_late     (in3_late),
    .in3_credit   (credit[3]),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .bist_en      (link_bist_en),
    .bist_men     (link_bist_men),
    .bist_wen     (link_bist_wen),
    .bist_ren     (link_bist_ren),
    .bist_addr    (link_bist_addr),
    .bist_pattern (link_bist_pattern),
    .bist_clear   (link_bist_clear),
    .bist_fail    (link_fail),
    .idle         (idle),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready)
  );

  assign observed = {credit, cfg_ack, cfg_rdata, link_fail, scan_out, link_valid, link_data, busy, done, fail,
                     route_bist_en, route_bist_men, route_bist_wen, route_bist_ren, route_bist_addr,
                     route_bist_pattern, route_bist_clear};

endmodule
SIDE
}

side plain barito_link > "$out/plain_side.v"
side changed barito_link_changed > "$out/changed_side.v"

# HARNESS
# rst_n is the partition's reset as the top's first synchronizer gives it: low in the first cycle,
# then released once. Until the first edge after the top's retimed reset rises, every top register
# that drives the partition holds its reset value, so no event or request arrives and time_next is
# 1. Both sides
# must give the same outputs in every cycle, and every register of both must agree from the cycle
# after the first edge at which the unchanged side ran.
cat > "$out/harness.sv" <<'HARNESS'
module reset_release_harness (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [11:0] time_next,
  input  [3:0]  in_valid,
  input         cfg_req
);

  reg started = 1'b0;
  reg released = 1'b0;
  reg core_ran = 1'b0;
  wire core_rst_n;

  barito_reset_sync u_retime (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  always @(posedge clk) begin
    started <= 1'b1;
    released <= released | rst_n;
    core_ran <= core_ran | core_rst_n;
  end

  // FUNCTIONAL MODE AND ONE RELEASE

  always @* begin
    assume (!test_mode);
    assume (!scan_en);
    if (!started)
      assume (!rst_n);
    if (released)
      assume (rst_n);
    if (!core_ran) begin
      assume (time_next == 12'd1);
      assume (in_valid == 4'd0);
      assume (!cfg_req);
    end
  end

  // SIDES

  wire        trigger;
  wire [94:0] observed_plain;
  wire [94:0] observed_changed;

  miter u_miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_test_mode  (test_mode),
    .in_scan_en    (scan_en),
    .in_time_next  (time_next),
    .in_in0_valid  (in_valid[0]),
    .in_in1_valid  (in_valid[1]),
    .in_in2_valid  (in_valid[2]),
    .in_in3_valid  (in_valid[3]),
    .in_cfg_req    (cfg_req),
    .gold_observed (observed_plain),
    .gate_observed (observed_changed),
    .trigger       (trigger)
  );

  // CHECKS

  always @* begin
    assert (observed_plain == observed_changed);
    if (core_ran)
      assert (!trigger);
  end

endmodule
HARNESS

# PROOF
# The miter compares the outputs and every flip-flop of both sides, except the partitions' own
# synchronizers, whose stages differ by design and stay high after the one release. Its other inputs
# are left free.
files="clock_gate.v sram_model.v rtl/barito_bist_collar.v rtl/barito_er_bist_ctrl.v rtl/barito_link_arbiter.v
       rtl/barito_link_cfg.v rtl/barito_link_output.v rtl/barito_link_queue.v rtl/barito_link_rx_buffer.v
       rtl/barito_link_translate.v rtl/barito_reset_sync.v rtl/barito_link.v changed_sync.v changed_link.v
       plain_side.v changed_side.v"

cat > "$out/release.sby" <<SBY
[options]
mode bmc
depth $depth
timeout $time_limit

[engines]
smtbmc yices

[script]
read_verilog -sv $(for file in $files; do basename "$file"; done | tr '\n' ' ')
hierarchy -check
proc
opt -fast
flatten
expose -input plain_side/w:u_link.u_xlat*.dout changed_side/w:u_link.u_xlat*.dout
formalff -declockgate
opt_clean
select -assert-none plain_side/t:\$dlatch changed_side/t:\$dlatch
expose -dff plain_side/* plain_side/w:u_link.u_reset_sync.* %d changed_side/* changed_side/w:u_link.u_reset_sync.* %d
miter -equiv -flatten -make_outputs plain_side changed_side miter
read_verilog -sv -formal harness.sv
hierarchy -top reset_release_harness
proc
flatten
setundef -undriven -anyseq
opt_clean

[files]
$(for file in $files; do case $file in rtl/*) echo "$(realpath "$file")";; *) echo "$out/$file";; esac; done)
$out/harness.sv
SBY

start=$(date +%s)
status=0
sby -f -j 1 "$out/release.sby" > "$out/sby.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
    echo "reset release: $(basename "$change") PROVED equal to depth $depth in $seconds s"
else
    reason=$(grep -m 1 -o 'failed assertion.*\|DONE (.*' "$out/sby.log" || tail -1 "$out/sby.log")
    echo "reset release: $(basename "$change") NOT PROVED in $seconds s, $reason"
    exit 1
fi
