#!/bin/bash
set -euo pipefail
base=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# prove UNIT REGISTERS... proves the unit of rtl/ equal at its ports, cycle by cycle, to the same
# unit at commit $base. Registers that both hold keep their names, so that each is matched and proved
# with the outputs, and every other name is hidden.
prove() {
    local unit=$1
    shift
    local keep=""
    for register in "$@"; do
        keep="$keep w:$register %d"
    done
    cat > "$out/$unit.ys" <<SCRIPT
read_verilog $out/${unit}_gold.v
read_verilog $out/${unit}_gate.v
hierarchy -check
proc
opt_clean
async2sync
rename -hide w:* i:* %d o:* %d$keep
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
SCRIPT
    if yosys -q -l "$out/$unit.log" "$out/$unit.ys" > /dev/null 2>&1; then
        echo "$unit: $(grep -o 'Of those cells.*' "$out/$unit.log")"
    else
        echo "$unit: NOT PROVED, $(grep -o 'Of those cells.*' "$out/$unit.log" || tail -1 "$out/$unit.log")"
        return 1
    fi
}

# TIME BASE
git show "$base:rtl/barito_er_time_base.v" | sed 's/^module barito_er_time_base (/module gold (/' > "$out/time_base_gold.v"
grep -q '^module gold (' "$out/time_base_gold.v" || { echo "time base: module not found at $base"; exit 1; }
sed 's/^module barito_er_time_base (/module gate (/' rtl/barito_er_time_base.v > "$out/time_base_gate.v"

failed=0
prove time_base count tick next error || failed=1
exit $failed
