#!/bin/bash
set -euo pipefail
base=$1
out=$(realpath -m "$2")
mutant=${3:-}
queue_depth=${QUEUE_DEPTH:-43}
bmc_depth=${BMC_DEPTH:-12}
induction_depth=${INDUCTION_DEPTH:-1}
time_limit=${TIME_LIMIT:-1800}
rm -rf "$out"
mkdir -p "$out/gate" "$out/gold"

# GATE SOURCES

cp rtl/barito_link.v rtl/barito_link_queue.v rtl/barito_link_output.v "$out/gate/"
if [ -n "$mutant" ]; then
    file=$(sed -n '1s/^# //p' "$mutant")
    target="$out/gate/$(basename "$file")"
    [ -f "$target" ] || { echo "mutant $mutant edits $file, which is not under proof"; exit 1; }
    sed -f "$mutant" "$file" > "$target"
    changed=$(diff "$file" "$target" | grep -c '^>' || true)
    [ "$changed" -eq 1 ] || { echo "mutant $mutant changes $changed lines of $file, not one"; exit 1; }
fi

# GOLD SOURCES

git show "$base:rtl/barito_link.v" > "$out/gold/barito_link.v"
git show "$base:rtl/barito_link_queue.v" \
    | sed 's/^module barito_link_queue #($/module gold_link_queue #(/' > "$out/gold/barito_link_queue.v"
git show "$base:rtl/barito_link_output.v" \
    | sed 's/^module barito_link_output ($/module gold_link_output (/' > "$out/gold/barito_link_output.v"
grep -q '^module gold_link_queue' "$out/gold/barito_link_queue.v" || { echo "queue not found at $base"; exit 1; }
grep -q '^module gold_link_output' "$out/gold/barito_link_output.v" || { echo "output not found at $base"; exit 1; }

# ENTRY ENABLES
# Every flop of the model steps on the one clock, so the entry clock gate becomes an enable of the
# entry register, with the gate's own term (GATE or SCE). Both releases instantiate the same gate.
for copy in "$out/gate/barito_link_queue.v" "$out/gold/barito_link_queue.v"; do
    sed -i 's/^          data <= next_data;$/          if (load[i] | test_mode) data <= next_data;/' "$copy"
    [ "$(grep -c 'if (load\[i\] | test_mode) data <= next_data;' "$copy")" -eq 1 ] \
        || { echo "entry register not found in $copy"; exit 1; }
done
cat > "$out/clock_gate.v" <<'MODEL'
module barito_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  assign gated_clk = clk;

endmodule
MODEL

# PARTITION WIRING
# Each side takes the queue and link output register as its own barito_link.v connects them, and the
# side of release 2.0 also takes the registered current time and the step.
section() {
    sed -n "/^  \/\/ $2\$/,/^  \/\/ $3\$/p" "$1" | sed '$d'
}

wrapper() {
    cat <<HEAD
module $1 #(
  parameter QUEUE_DEPTH = 43
) (
  input         clk,
  input         reset_n,
  input         test_mode,
  input  [11:0] time_next,
  input         insert_valid,
  input         insert_late,
  input  [31:0] insert_event,
  input         link_ready,
  output        link_valid,
  output [31:0] link_data,
  output [6:0]  queue_level
);

HEAD
}

{
    wrapper gate_link
    section "$out/gate/barito_link.v" "CURRENT TIME" "QUEUE AND LINK OUTPUT"
    section "$out/gate/barito_link.v" "QUEUE AND LINK OUTPUT" "CONFIGURATION PORT"
    echo "endmodule"
} > "$out/gate_link.v"

{
    wrapper gold_link
    section "$out/gold/barito_link.v" "QUEUE AND LINK OUTPUT" "CONFIGURATION PORT" \
        | sed -e 's/^  barito_link_queue #($/  gold_link_queue #(/' -e 's/^  barito_link_output u_output ($/  gold_link_output u_output (/'
    echo "endmodule"
} > "$out/gold_link.v"

grep -q 'time_now <= time_next;' "$out/gate_link.v" || { echo "current time register not found in rtl/barito_link.v"; exit 1; }
for side in gate gold; do
    grep -q ') u_queue (' "$out/${side}_link.v" || { echo "queue instance not found on the $side side"; exit 1; }
    grep -q 'u_output (' "$out/${side}_link.v" || { echo "output instance not found on the $side side"; exit 1; }
done
grep -q '^  gold_link_queue #(' "$out/gold_link.v" || { echo "queue of $base not renamed"; exit 1; }
grep -q '^  gold_link_output u_output (' "$out/gold_link.v" || { echo "output of $base not renamed"; exit 1; }

# PROOF

cp scripts/release_queue_miter.sv "$out/"
cat > "$out/queue.sby" <<SBY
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
read_slang -G QUEUE_DEPTH=$queue_depth --top release_queue_miter clock_gate.v gold/barito_link_queue.v gold/barito_link_output.v gold_link.v gate/barito_link_queue.v gate/barito_link_output.v gate_link.v release_queue_miter.sv
prep -top release_queue_miter

[files]
$out/clock_gate.v
gold/barito_link_queue.v $out/gold/barito_link_queue.v
gold/barito_link_output.v $out/gold/barito_link_output.v
$out/gold_link.v
gate/barito_link_queue.v $out/gate/barito_link_queue.v
gate/barito_link_output.v $out/gate/barito_link_output.v
$out/gate_link.v
$out/release_queue_miter.sv
SBY

for task in bmc prove; do
    start=$(date +%s)
    status=0
    sby -f -j 1 "$out/queue.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    case $task in
        bmc) what="bmc to depth $bmc_depth" ;;
        prove) what="induction at depth $induction_depth" ;;
    esac
    if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/$task.log"; then
        echo "queue, depth $queue_depth: $what PASS in $seconds s"
    else
        reason=$(grep -m 1 -o 'failed assertion.*\|DONE (.*' "$out/$task.log" || tail -1 "$out/$task.log")
        line=$(echo "$reason" | grep -o 'release_queue_miter.sv:[0-9]*' | cut -d : -f 2 || true)
        if [ -n "$line" ]; then
            reason="$reason: $(sed -n "${line}p" "$out/release_queue_miter.sv" | sed 's/^ *//')"
        fi
        echo "queue, depth $queue_depth: $what NOT PROVED in $seconds s, $reason"
        exit 1
    fi
done
