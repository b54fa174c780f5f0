#!/usr/bin/env bash
# ============================================================================
# check_power.sh  --  idle against sustained standard-cell power
# ============================================================================
# Usage: check_power.sh, from the project's root. SIMULATE_GATES holds the
# simulator's command for netlists, LAYOUT the layout tool's command line up
# to its script, and CELL_MODELS the cell models. The placed netlists stand
# in build/checks/LEVEL/netlist.v.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/power}
limit=15
span_ns=3000
idle_from_ns=1500
sustained_from_ns=10000
mkdir -p "$checks"

for file in "$CELL_MODELS" build/checks/yice_chan/netlist.v build/checks/yice_top/netlist.v; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Activity of both runs
# ----------------------------------------------------------------------------
cat > "$checks/gates.f" <<LIST
$CELL_MODELS
model/fakeram_256x128.sv
model/yice_pll_ctl.sv
model/yice_pll.sv
build/checks/yice_chan/netlist.v
build/checks/yice_top/netlist.v
rtl/yice_pkg.sv
tb/yice_ref.sv
tb/yice_tb.sv
tests/power_dump.sv
LIST

for run in idle workload; do
    from=$([ $run = workload ] && echo $sustained_from_ns || echo $idle_from_ns)
    rm -f "$checks/$run.vcd"
    status=0
    timeout 1200 $SIMULATE_GATES -f "$checks/gates.f" --top yice_tb --top power_dump +test=$run \
        +dump="$checks/$run.vcd" +power_from_ns=$from +power_ns=$span_ns > "$checks/$run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || ! grep -q 'POWER WINDOW closes' "$checks/$run.log" || [ ! -s "$checks/$run.vcd" ]; then
        echo "FAIL: $run run gave no activity (exit $status, log $checks/$run.log)"
        exit 1
    fi
    grep 'POWER WINDOW' "$checks/$run.log" | sed "s/^/$run: /"
done

# ----------------------------------------------------------------------------
# Power of each level and run
# ----------------------------------------------------------------------------
for run in idle workload; do
    FLOW_LEVEL=yice_top FLOW_DIR=build/flow/yice_top POWER_VCD=$checks/$run.vcd \
        POWER_SCOPES=yice_tb/dut POWER_REPORT=$checks/${run}_top.txt \
        $LAYOUT scripts/check_power.tcl > "$checks/${run}_top.out" 2>&1 &
    FLOW_LEVEL=yice_chan FLOW_DIR=build/flow/yice_chan POWER_VCD=$checks/$run.vcd \
        POWER_SCOPES="yice_tb/dut/u_chan0 yice_tb/dut/u_chan1 yice_tb/dut/u_chan2 yice_tb/dut/u_chan3" \
        POWER_REPORT=$checks/${run}_chan.txt \
        $LAYOUT scripts/check_power.tcl > "$checks/${run}_chan.out" 2>&1 &
done
failed=0
for job in $(jobs -p); do
    wait "$job" || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "FAIL: a power session failed (logs $checks/*.out)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------
# Each run must give the top and four partitions.
total() {
    awk -v run="$1" '
        NF == 4 && $3 + 0 > 0 { sum += $3; count++; next }
        { bad = 1 }
        END { if (bad || count != 5) { print "unreadable " run > "/dev/stderr"; exit 1 } printf "%.6e\n", sum }' \
        "$checks/$1_top.txt" "$checks/$1_chan.txt"
}
idle=$(total idle)
sustained=$(total workload)
awk -v idle="$idle" -v sustained="$sustained" -v limit="$limit" '
    BEGIN {
        ratio = 100.0 * idle / sustained
        printf "%-12s %12s\n", "run", "cells mW"
        printf "%-12s %12.3f\n", "sustained", sustained * 1e3
        printf "%-12s %12.3f\n", "idle", idle * 1e3
        if (ratio > limit) {
            printf "FAIL: idle standard-cell power %.1f%% of sustained, above %d%%\n", ratio, limit
            exit 1
        }
        printf "pass: idle standard-cell power %.1f%% of sustained, at most %d%%\n", ratio, limit
    }'
