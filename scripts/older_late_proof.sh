#!/bin/bash
set -euo pipefail
change=$1
out=$(realpath -m "$2")
unit=rtl/barito_er_input.v
rm -rf "$out"
mkdir -p "$out"

# CHANGED COPY

file=$(sed -n '1s/^# //p' "$change")
[ "$file" = "$unit" ] || { echo "$change edits $file, not $unit"; exit 1; }
sed -f "$change" "$unit" > "$out/changed_lines.v"
changed=$(diff "$unit" "$out/changed_lines.v" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || { echo "$change changes $changed lines of $unit, not one"; exit 1; }
sed 's/^module barito_er_input (/module barito_er_input_changed (/' "$out/changed_lines.v" > "$out/changed.v"

# EQUIVALENCE
# The clock gates, the SRAM wrapper and the collar are cut out on both sides: their inputs become
# outputs of the unit, which the proof compares, and their outputs become shared inputs. Every
# flip-flop pairs with its namesake, so the proof shows that equal register states give equal next
# states and outputs.
cat > "$out/equiv.ys" <<YS
read_verilog -lib rtl/barito_clock_gate.v rtl/barito_sram_512x16.v rtl/barito_bist_collar.v
read_verilog $unit $out/changed.v
proc
async2sync
select -set cut t:barito_clock_gate t:barito_sram_512x16 t:barito_bist_collar
expose @cut %ci1 @cut %d
expose -input @cut %co1 @cut %d
delete @cut
opt_clean
equiv_make barito_er_input barito_er_input_changed equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS

status=0
yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1 || status=$?
summary=$(grep -m 1 -o 'Found [0-9]* \$equiv cells.*' "$out/equiv.log" || true)
unproven=$(grep -m 1 -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$out/equiv.log" || true)
if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/equiv.log"; then
    echo "older late bit: $(basename "$change") PROVED equal, $summary"
else
    echo "older late bit: $(basename "$change") NOT PROVED, ${unproven:-$(tail -1 "$out/equiv.log")}"
    exit 1
fi
