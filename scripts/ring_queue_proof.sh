#!/bin/bash
set -euo pipefail
base=$1
out=$(realpath -m "$2")
task=$3
mutant=${4:-}
queue_depth=${QUEUE_DEPTH:-43}
depth=${DEPTH:-1}
time_limit=${TIME_LIMIT:-1800}
rm -rf "$out"
mkdir -p "$out/ring" "$out/gold"

# RING SOURCE
# The ring was left out of the design (run r28), so it is taken from the commit that holds it.

ring=${RING:?RING must name the commit of the ring queue}
git show "$ring:rtl/barito_link_queue.v" > "$out/ring/barito_link_queue.v"
grep -q 'HEAD REGISTER' "$out/ring/barito_link_queue.v" || { echo "no ring queue at $ring"; exit 1; }
if [ -n "$mutant" ]; then
    file=$(sed -n '1s/^# //p' "$mutant")
    [ "$file" = rtl/barito_link_queue.v ] || { echo "mutant $mutant edits $file, which is not under proof"; exit 1; }
    cp "$out/ring/barito_link_queue.v" "$out/ring_unmutated.v"
    sed -f "$mutant" "$out/ring_unmutated.v" > "$out/ring/barito_link_queue.v"
    changed=$(diff "$out/ring_unmutated.v" "$out/ring/barito_link_queue.v" | grep -c '^>' || true)
    [ "$changed" -eq 1 ] || { echo "mutant $mutant changes $changed lines of the ring, not one"; exit 1; }
fi

# GOLD SOURCE

git show "$base:rtl/barito_link_queue.v" \
    | sed 's/^module barito_link_queue #($/module gold_link_queue #(/' > "$out/gold/barito_link_queue.v"
grep -q '^module gold_link_queue' "$out/gold/barito_link_queue.v" || { echo "queue not found at $base"; exit 1; }

# ENTRY ENABLES
# Every flop of the model steps on the one clock, so the entry clock gate becomes an enable of the
# entry register, with the gate's own term (GATE or SCE). Both releases instantiate the same gate.
for copy in "$out/ring/barito_link_queue.v" "$out/gold/barito_link_queue.v"; do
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

# PROOF
# The inductions and the covers run on the SMT solver. The hint checks and the bounded check from reset
# run on ABC's bit-level engine, which takes them far faster.
case $task in
    gold) mode="mode prove"; engine="smtbmc yices"; defines="-D GOLD_ONLY"; what="release 2.1 invariants, induction at depth $depth" ;;
    hint) mode="mode bmc"; engine="abc bmc3"; defines="-D HINT_ONLY"; what="compare hints in any state" ;;
    hint_head) mode="mode bmc"; engine="abc bmc3"; defines="-D HINT_FROM_HEAD_ONLY"; what="compare hints from the head in any state" ;;
    ring) mode="mode prove"; engine="smtbmc yices"; defines="-D RING_STEP"; what="ring against release 2.1, induction at depth $depth" ;;
    bmc) mode="mode bmc"; engine="abc bmc3"; defines="-D PORTS_ONLY"; what="bounded check of the ports, $depth cycles from reset" ;;
    cover) mode="mode cover"; engine="smtbmc yices"; defines="-D RING_STEP"; what="cover of the combined steps within $depth cycles" ;;
    *) echo "unknown task $task"; exit 1 ;;
esac
cp scripts/ring_queue_miter.sv "$out/"
cat > "$out/queue.sby" <<SBY
[options]
$mode
depth $depth
timeout $time_limit

[engines]
$engine

[script]
read_slang $defines -G QUEUE_DEPTH=$queue_depth --top ring_queue_miter clock_gate.v gold/barito_link_queue.v ring/barito_link_queue.v ring_queue_miter.sv
prep -top ring_queue_miter

[files]
$out/clock_gate.v
gold/barito_link_queue.v $out/gold/barito_link_queue.v
ring/barito_link_queue.v $out/ring/barito_link_queue.v
$out/ring_queue_miter.sv
SBY

start=$(date +%s)
status=0
sby -f -j 1 "$out/queue.sby" > "$out/$task.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/$task.log"; then
    if [ "$task" = cover ]; then
        reached=$(grep -c 'Reached cover statement' "$out/$task.log" || true)
        what="$what, $reached cases reached"
    fi
    echo "ring queue, depth $queue_depth: $what PASS in $seconds s"
else
    reason=$(grep -m 1 -o 'failed assertion.*\|Unreached cover statement.*\|DONE (.*' "$out/$task.log" || tail -1 "$out/$task.log")
    line=$(echo "$reason" | grep -o 'ring_queue_miter.sv:[0-9]*' | head -1 | cut -d : -f 2 || true)
    if [ -n "$line" ]; then
        reason="$reason: $(sed -n "${line}p" "$out/ring_queue_miter.sv" | sed 's/^ *//')"
    fi
    reason=${reason% at }
    reached=""
    if [ "$task" = bmc ]; then
        frame=$(grep -o 'engine_0: [0-9]* + :' "$out/$task.log" | tail -1 | grep -o '[0-9]*' || true)
        [ -z "$frame" ] || reached=" (cycles 0 to $frame checked)"
    fi
    echo "ring queue, depth $queue_depth: $what NOT PROVED in $seconds s, $reason$reached"
    exit 1
fi
