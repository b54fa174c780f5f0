#!/usr/bin/env bash
# ============================================================================
# check_scan.sh  --  scan shift simulation of one level's netlist
# ============================================================================
# Usage: check_scan.sh LEVEL, from the project's root. SIMULATE_GATES holds
# the simulator's command for netlists, CHECK_DIR the level's check folder,
# which holds netlist.v and chains.txt, and CELL_MODELS the cell models.
set -euo pipefail

level=$1
checks=${CHECK_DIR:-build/checks/$level}
partition=$(dirname "$checks")/yice_chan
log=$checks/scan.log

for file in "$CELL_MODELS" "$checks/netlist.v" "$checks/chains.txt"; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done

# File list
{
    echo "$CELL_MODELS"
    echo model/fakeram_256x128.sv
    if [ "$level" = yice_top ]; then
        echo model/yice_pll_ctl.sv
        echo model/yice_pll.sv
        echo "$partition/netlist.v"
    fi
    echo "$checks/netlist.v"
    echo tests/scan_chains.sv
    echo "tests/scan_${level#yice_}_tb.sv"
} > "$checks/scan.f"

# Chain lengths from the netlist
lengths=()
while read -r word port length; do
    if [ "$word" != chain ] || ! [[ $port =~ ^[0-9]+$ ]] || ! [[ $length =~ ^[0-9]+$ ]]; then
        echo "FAIL: unreadable line in $checks/chains.txt: $word $port $length"
        exit 1
    fi
    lengths+=("+length$port=$length")
done < "$checks/chains.txt"
expected=$([ "$level" = yice_top ] && echo 20 || echo 4)
if [ "${#lengths[@]}" -ne "$expected" ]; then
    echo "FAIL: $checks/chains.txt lists ${#lengths[@]} chains, not $expected"
    exit 1
fi

# Shift
status=0
timeout 900 $SIMULATE_GATES -f "$checks/scan.f" --top "scan_${level#yice_}_tb" "${lengths[@]}" > "$log" 2>&1 || status=$?
grep -E '^chain [0-9]+:|ERROR|[Ee]rror' "$log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS $expected chains" "$log"; then
    echo "FAIL: scan shift of $level (exit $status, log $log)"
    exit 1
fi
echo "pass: scan shift of $level through $expected chains"
