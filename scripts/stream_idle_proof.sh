#!/bin/bash
set -euo pipefail
out=$(realpath -m "$1")
change=${2:-}
depth=${DEPTH:-12}
time_limit=${TIME_LIMIT:-900}
rm -rf "$out"
mkdir -p "$out/rtl"

# UNIT
# One spine stream, its launch register and the partition that it feeds, with an optional one-line
# change of any of their files.
units="barito_er_launch barito_reset_sync barito_link barito_link_rx_buffer barito_link_arbiter
       barito_link_translate barito_link_queue barito_link_output barito_link_cfg barito_bist_collar"
for unit in $units; do
    cp "rtl/$unit.v" "$out/rtl/"
done
if [ -n "$change" ]; then
    file=$(sed -n '1s/^# //p' "$change")
    [ -f "$out/$file" ] || { echo "$change edits $file, which is not in the unit"; exit 1; }
    sed -f "$change" "$file" > "$out/$file"
    changed=$(diff "$file" "$out/$file" | grep -c '^>' || true)
    [ "$changed" -eq 1 ] || { echo "$change changes $changed lines of $file, not one"; exit 1; }
fi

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
# The read data is left undriven and becomes a free input, since no word of the tables bears on the
# idle terms.
cat > "$out/sram_model.v" <<'MODEL'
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

endmodule
MODEL

# HARNESS
# The stream runs from input 3 to link 1, as u_launch3_1 does. rst_n is the partition's reset as the
# top's first synchronizer gives it, low in the first cycle and then released once, and the launch
# register leaves reset through the top's second synchronizer. The input unit loads the register only
# while it is free. The partition's other streams, its configuration and BIST ports and the link are
# left free, which allows more than the top can do.
cat > "$out/harness.sv" <<'HARNESS'
module stream_idle_harness (
  input         clk,
  input         rst_n,
  input  [11:0] time_next,
  input         load,
  input  [26:0] load_event,
  input         load_late,
  input  [2:0]  other_valid,
  input  [95:0] other_data,
  input  [2:0]  other_late,
  input         cfg_req,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [1:0]  cfg_wmask,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [1:0]  bist_pattern,
  input         bist_clear,
  input         link_ready
);

  // The synchronizers take the reset at clock edges, so rst_n is held low over four edges, and the
  // state is judged from then on.
  reg [2:0] steps = 3'd0;
  wire      started = steps == 3'd4;

  always @(posedge clk)
    if (!started)
      steps <= steps + 3'd1;

  wire core_rst_n;

  barito_reset_sync u_retime (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  wire        free;
  wire        idle;
  wire        stream_valid;
  wire [31:0] stream_data;
  wire        stream_late;
  wire        credit;

  barito_er_launch u_launch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .time_next    (time_next),
    .load         (load),
    .load_event   (load_event),
    .load_late    (load_late),
    .credit       (credit),
    .free         (free),
    .idle         (idle),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_late  (stream_late)
  );

  wire [2:0]  other_credit;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [1:0]  bist_fail;
  wire        link_idle;
  wire [1:0]  scan_out;
  wire        link_valid;
  wire [31:0] link_data;

  barito_link u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .time_next    (time_next),
    .in0_valid    (other_valid[0]),
    .in0_data     (other_data[31:0]),
    .in0_late     (other_late[0]),
    .in0_credit   (other_credit[0]),
    .in1_valid    (other_valid[1]),
    .in1_data     (other_data[63:32]),
    .in1_late     (other_late[1]),
    .in1_credit   (other_credit[1]),
    .in2_valid    (other_valid[2]),
    .in2_data     (other_data[95:64]),
    .in2_late     (other_late[2]),
    .in2_credit   (other_credit[2]),
    .in3_valid    (stream_valid),
    .in3_data     (stream_data),
    .in3_late     (stream_late),
    .in3_credit   (credit),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wmask    (cfg_wmask),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .idle         (link_idle),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready)
  );

  // FUNCTIONAL MODE AND ONE RELEASE

  always @* begin
    if (!started)
      assume (!rst_n);
    else
      assume (rst_n);
    if (load)
      assume (free);
  end

  // LEMMAS
  // Both synchronizers take the same input, so their stages agree. Every credit of the stream is
  // held by the launch register, an entry of the receive buffer, the pop's credit pulse or the
  // returned credit, and the buffer's valid entries run from its read slot to its write slot. A
  // credit pulse follows a grant, and a returned credit follows a translation read.
  wire [2:0] read_slot = u_link.u_rx3.read_slot;
  wire [2:0] write_slot = u_link.u_rx3.write_slot;
  wire [2:0] valid = u_link.u_rx3.valid;
  wire [2:0] read_next = {read_slot[1:0], read_slot[2]};
  wire [2:0] read_after = {read_next[1:0], read_next[2]};
  wire [2:0] entries = {2'b00, valid[0]} + {2'b00, valid[1]} + {2'b00, valid[2]};
  wire [2:0] credits_held = {1'b0, u_launch.credits} + entries + {2'b00, u_link.u_rx3.credit_pulse}
                          + {2'b00, u_launch.credit_returned};

  always @* if (started) begin
    assert (u_retime.first_stage == u_link.u_reset_sync.first_stage);
    assert (u_retime.second_stage == u_link.u_reset_sync.second_stage);
    assert (credits_held == 3'd3);
    assert (read_slot == 3'b001 || read_slot == 3'b010 || read_slot == 3'b100);
    if (write_slot == read_slot)
      assert (valid == 3'b000 || valid == 3'b111);
    else if (write_slot == read_next)
      assert (valid == read_slot);
    else
      assert (write_slot == read_after && valid == (read_slot | read_next));
    if (u_link.u_rx3.credit_pulse)
      assert (u_link.grant_valid);
    if (u_launch.credit_returned)
      assert (u_link.read_valid);
  end

  // DRAIN TERM
  // The stream's idle and a test of credits[0] alone may differ only while the partition reads busy.
  always @*
    if (started && idle != (~u_launch.held & u_launch.credits[0]))
      assert (!link_idle);

endmodule
HARNESS

# PROOF
# The harness is read with read_slang, because its lemmas name registers inside the unit. The
# induction also closes at depth 4, and the base case runs 12 cycles, so that a change that breaks
# the drain term fails with a trace from reset and not only in the induction.
files="clock_gate.v sram_model.v $(for unit in $units; do echo "rtl/$unit.v"; done | tr '\n' ' ') harness.sv"

cat > "$out/stream_idle.sby" <<SBY
[options]
mode prove
depth $depth
timeout $time_limit

[engines]
smtbmc yices

[script]
read_slang $(for file in $files; do basename "$file"; done | tr '\n' ' ') --top stream_idle_harness
hierarchy -top stream_idle_harness
proc
opt -fast
flatten
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
setundef -undriven -anyseq
opt_clean

[files]
$(for file in $files; do echo "$out/$file"; done)
SBY

start=$(date +%s)
status=0
sby -f -j 1 "$out/stream_idle.sby" > "$out/sby.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
name=$(basename "${change:-unchanged}")
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
    echo "stream idle: $name PROVED by induction of depth $depth in $seconds s"
else
    reason=$(grep -m 1 -o '\(basecase\|induction\): .*Assert failed.*\|DONE (.*' "$out/sby.log" || tail -1 "$out/sby.log")
    reason=$(sed 's/ *## *[0-9:]* */ /' <<< "$reason")
    echo "stream idle: $name NOT PROVED in $seconds s, $reason"
    exit 1
fi
