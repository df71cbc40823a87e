#!/bin/bash
set -euo pipefail
base=$1
out=$(realpath -m "$2")
mutant=${3:-}
bmc_depth=${BMC_DEPTH:-16}
induction_depth=${INDUCTION_DEPTH:-4}
time_limit=${TIME_LIMIT:-1800}
rm -rf "$out"
mkdir -p "$out/gate" "$out/gold"

UNITS="barito_er barito_er_ahb barito_er_input barito_link barito_link_cfg"

# SOURCES

for unit in $UNITS; do
    cp "rtl/$unit.v" "$out/gate/"
    git show "$base:rtl/$unit.v" > "$out/gold/$unit.v"
done
if [ -n "$mutant" ]; then
    file=$(sed -n '1s/^# //p' "$mutant")
    target="$out/gate/$(basename "$file")"
    [ -f "$target" ] || { echo "mutant $mutant edits $file, which is not under proof"; exit 1; }
    sed -f "$mutant" "$file" > "$target"
    changed=$(diff "$file" "$target" | grep -c '^>' || true)
    [ "$changed" -eq 1 ] || { echo "mutant $mutant changes $changed lines of $file, not one"; exit 1; }
fi

# CLOCK GATE MODEL
# The gate is modelled as its cell works, a latch that is open while the clock is low and an AND.
# A gate that passed the clock would load the flops under it in every cycle, since they keep no hold
# of their own.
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

# CUT
# The cut holds the slave, the configuration port of each partition and the read registers of each
# routing table, wired as the top and the partition of each side wire them. The SRAMs stay outside:
# the routing tables' read data and the partitions' translation read registers are inputs of the cut,
# which both sides share.
section() {
    sed -n "/^  \/\/ $2\$/,/^  \/\/ $3\$/p" "$1" | sed '$d'
}

instance() {
    sed -n "/^  $2 $3 (\$/,/^  );\$/p" "$1"
}

connections() {
    instance "$1" "$2" "$3" | grep -E "^    \.$4" || { echo "no $4 connection of $3 in $1" >&2; exit 1; }
}

cut_side() {
    local side=$1
    local dir=$out/$side

    sed "s/^module barito_er_ahb (/module ${side}_er_ahb (/" "$dir/barito_er_ahb.v" > "$out/${side}_er_ahb.v"
    sed "s/^module barito_link_cfg (/module ${side}_link_cfg (/" "$dir/barito_link_cfg.v" > "$out/${side}_link_cfg.v"

    {
        cat <<HEAD
module ${side}_link_port (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         cfg_req,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [1:0]  cfg_wmask,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  output        table_next,
  output        table_op,
  output        table_sram,
  output        table_write,
  output [8:0]  table_word,
  output [31:0] table_wdata,
  output [1:0]  table_wmask,
  output        table_read_return,
  input  [31:0] table_read0,
  input  [31:0] table_read1,
  input         insert_dropped,
  input         head_dropped,
  input         withdraw,
  input         transfer,
  input  [6:0]  queue_level,
  output        cfg_busy
);

HEAD
        instance "$dir/barito_link.v" barito_link_cfg u_cfg | sed "s/^  barito_link_cfg u_cfg (/  ${side}_link_cfg u_cfg (/"
        echo "endmodule"
    } > "$out/${side}_link_port.v"

    {
        cat <<HEAD
module ${side}_route_read (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             read_valid,
  input             capture_load,
  input             table_read,
  input             table_write,
  input             table_capture,
  input      [8:0]  table_addr,
  input      [15:0] table_wdata,
  input      [15:0] sram_dout,
  output     [15:0] table_rdata,
  output reg [15:0] capture_word
);

HEAD
        sed -n '/^  \/\/ READ DATA REGISTERS$/,/^endmodule$/p' "$dir/barito_er_input.v"
    } > "$out/${side}_route_read.v"
    for register in capture_word table_data; do
        grep -q "^      $register <= sram_dout;\$" "$out/${side}_route_read.v" \
            || { echo "$side: read register $register not found"; exit 1; }
    done

    {
        cat <<'HEAD'
module SIDE_cut (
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
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input  [11:0]  time_next,
  input  [11:0]  error_next,
  output [11:0]  time_preset,
  output [15:0]  time_divider,
  input          bist_start,
  input          bist_done,
  input          bist_fail,
  input          cut_bist_busy,
  input  [3:0]   cut_route_fail,
  input  [7:0]   cut_link_fail,
  output         cut_bist_request,
  input  [3:0]   cut_unrouted,
  output [3:0]   cut_port_enable_next,
  output [3:0]   cut_table_read,
  output [3:0]   cut_table_write,
  output [3:0]   cut_table_capture,
  output [8:0]   cut_table_addr,
  output [15:0]  cut_table_wdata,
  output         cut_table_busy,
  input  [3:0]   route_read_valid,
  input  [3:0]   route_capture_load,
  input  [63:0]  route_sram_dout,
  output [63:0]  route_capture_word,
  input  [127:0] link_table_read0,
  input  [127:0] link_table_read1,
  input  [3:0]   link_insert_dropped,
  input  [3:0]   link_head_dropped,
  input  [3:0]   link_withdraw,
  input  [3:0]   link_transfer,
  input  [27:0]  link_level,
  output [3:0]   link_table_next,
  output [3:0]   link_table_op,
  output [3:0]   link_table_sram,
  output [3:0]   link_table_write,
  output [35:0]  link_table_word,
  output [127:0] link_table_wdata,
  output [7:0]   link_table_wmask,
  output [3:0]   link_table_read_return,
  output [3:0]   link_busy
);

  wire core_rst_n = reset_n;

HEAD
        section "$dir/barito_er.v" "AHB-LITE SLAVE" "BIST CONTROLLER" | sed "s/^  barito_er_ahb u_ahb (/  SIDE_er_ahb u_ahb (/"
        cat <<'WIRES'
  // CUT INPUTS AND OUTPUTS

  assign bist_busy = cut_bist_busy;
  assign route_fail = cut_route_fail;
  assign link_fail = cut_link_fail;
  assign unrouted = cut_unrouted;
  assign cut_bist_request = bist_request;
  assign cut_port_enable_next = port_enable_next;
  assign cut_table_read = table_read;
  assign cut_table_write = table_write;
  assign cut_table_capture = table_capture;
  assign cut_table_addr = table_addr;
  assign cut_table_wdata = table_wdata;
  assign cut_table_busy = table_busy;

WIRES
        if [ "$side" = gold ]; then
            # Release 1.2's BIST controller formed bist_starting for its slave.
            echo "  assign bist_starting = ~bist_busy & (bist_start | bist_request);"
            echo
        fi
        for k in 0 1 2 3; do
            echo "  SIDE_link_port u_port$k ("
            echo "    .clk               (clk),"
            echo "    .reset_n           (reset_n),"
            echo "    .scan_en           (scan_en),"
            connections "$dir/barito_er.v" barito_link "u_link$k" cfg_
            cat <<PORT
    .table_next        (link_table_next[$k]),
    .table_op          (link_table_op[$k]),
    .table_sram        (link_table_sram[$k]),
    .table_write       (link_table_write[$k]),
    .table_word        (link_table_word[9*$k +: 9]),
    .table_wdata       (link_table_wdata[32*$k +: 32]),
    .table_wmask       (link_table_wmask[2*$k +: 2]),
    .table_read_return (link_table_read_return[$k]),
    .table_read0       (link_table_read0[32*$k +: 32]),
    .table_read1       (link_table_read1[32*$k +: 32]),
    .insert_dropped    (link_insert_dropped[$k]),
    .head_dropped      (link_head_dropped[$k]),
    .withdraw          (link_withdraw[$k]),
    .transfer          (link_transfer[$k]),
    .queue_level       (link_level[7*$k +: 7]),
    .cfg_busy          (link_busy[$k])
  );

PORT
        done
        for j in 0 1 2 3; do
            echo "  SIDE_route_read u_read$j ("
            connections "$dir/barito_er.v" barito_er_input "u_input$j" table_
            cat <<PORT
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .read_valid   (route_read_valid[$j]),
    .capture_load (route_capture_load[$j]),
    .sram_dout    (route_sram_dout[16*$j +: 16]),
    .capture_word (route_capture_word[16*$j +: 16])
  );

PORT
        done
        echo "endmodule"
    } | sed "s/SIDE_/${side}_/g" > "$out/${side}_cut.v"
}

cut_side gold
cut_side gate
grep -q 'bist_starting' "$out/gold_er_ahb.v" || { echo "bist_starting not found in the slave of $base"; exit 1; }
grep -q 'wire *bist_starting;' "$out/gold_cut.v" || { echo "bist_starting wire not found in the top of $base"; exit 1; }

# PROOF

cp scripts/release_answer_miter.sv "$out/"
files="clock_gate.v gold_er_ahb.v gold_link_cfg.v gold_link_port.v gold_route_read.v gold_cut.v
       gate_er_ahb.v gate_link_cfg.v gate_link_port.v gate_route_read.v gate_cut.v release_answer_miter.sv"

# After elaboration every flop under a gate is moved to clk with its gate's latch input as enable, on
# both sides alike. No latch and no flop on another clock may be left.
cat > "$out/answer.sby" <<SBY
[tasks]
bmc
prove

[options]
bmc: mode bmc
bmc: depth $bmc_depth
prove: mode prove
prove: depth $induction_depth
timeout $time_limit

[engines]
smtbmc yices

[script]
bmc: read_slang --top release_answer_miter $(echo $files)
prove: read_slang -D STATE_LEMMAS --top release_answer_miter $(echo $files)
prep -top release_answer_miter
flatten
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:*ff* w:clk %co1:+[CLK] %d

[files]
$(for file in $files; do echo "$out/$file"; done)
SBY

for task in bmc prove; do
    start=$(date +%s)
    status=0
    sby -f -j 1 "$out/answer.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    case $task in
        bmc) what="bmc to depth $bmc_depth" ;;
        prove) what="induction at depth $induction_depth" ;;
    esac
    if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/$task.log"; then
        echo "answer path: $what PASS in $seconds s"
    else
        reason=$(grep -m 1 -o 'failed assertion.*\|DONE (.*' "$out/$task.log" || tail -1 "$out/$task.log")
        line=$(echo "$reason" | grep -o 'release_answer_miter.sv:[0-9]*' | cut -d : -f 2 || true)
        if [ -n "$line" ]; then
            reason="$reason: $(sed -n "${line}p" "$out/release_answer_miter.sv" | sed 's/^ *//')"
        fi
        echo "answer path: $what NOT PROVED in $seconds s, $reason"
        exit 1
    fi
done
