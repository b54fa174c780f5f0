#!/usr/bin/env bash
# ============================================================================
# check_gating.sh  --  root clock gates seen from beside the bench
# ============================================================================
# Usage: check_gating.sh, from the project's root. SIMULATE holds the
# simulator's command, CELL_MODELS the kit's cell models, and CHECK_DIR the
# folder for the file list and logs. GATING_DESIGN names the design's
# description (design.json), and GATING_SOURCES, if set, replaces its RTL
# file list.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/gating}
mkdir -p "$checks"

for name in SIMULATE CELL_MODELS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: $name is not set"
        exit 1
    fi
done

program=${SIMULATE%% *}
if ! command -v "$program" > /dev/null; then
    echo "FAIL: the simulator ($program) is not installed"
    exit 1
fi

# File list
# The bench's files come from the design's description, and the PLL stub in
# the RTL gives way to its behavioural model.
design=${GATING_DESIGN:-design.json}
sources=${GATING_SOURCES:-$(python3 -c "import json, sys; print('\n'.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('rtl/yice_pll.sv')))" "$design")}
bench=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
list=$checks/gating.f
printf '%s\n' "$CELL_MODELS" $sources model/yice_pll_ctl.sv model/yice_pll.sv model/fakeram_256x128.sv \
    $bench tests/gate_probe.sv | awk '!seen[$0]++' > "$list"
while read -r file; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done < "$list"

# Bench runs
# The workload run ends 60 cycles after its last words, before any gate can
# close, so it is left out. Every other run sees gates close after traffic.
runs="idle reset_core reset_fft lock_loss init early_last drop gate gain correlated restart"
failed=0
start=$SECONDS

for run in $runs; do
    log=$checks/$run.log
    status=0
    timeout 300 $SIMULATE -f "$list" --top yice_tb --top gate_probe +test=$run > "$log" 2>&1 || status=$?
    summary=$(grep -m 1 '^GATE PROBE [A-Z]* test=' "$log" || true)
    grep -E 'GATE PROBE [0-9]+ ps' "$log" | sed "s/^/$run: /" | head -8 || true

    if ! grep -q '^BENCH PASS' "$log"; then
        echo "FAIL: $run: the bench did not end in a pass (exit $status, log $log)"
        grep -m 3 -E '^BENCH FAIL|Error|error' "$log" | sed "s/^/$run: /" || true
        failed=1
        continue
    fi
    if [ -z "$summary" ]; then
        echo "FAIL: $run: no summary from the probe (exit $status, log $log)"
        failed=1
        continue
    fi
    if [ "$status" -ne 0 ] || [[ $summary != "GATE PROBE PASS test=$run "* ]]; then
        echo "FAIL: $run: $summary (exit $status, log $log)"
        failed=1
        continue
    fi
    closures=$(sed -E 's/.* closures=([0-9]+) .*/\1/' <<< "$summary")
    if [ "$run" != idle ] && [ "$closures" -eq 0 ]; then
        echo "FAIL: $run: no gate closed after an output word, so nothing was measured (log $log)"
        failed=1
        continue
    fi
    echo "pass: $run: $summary"
done

echo "gating runs took $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
    echo "FAIL: root clock gates (logs $checks)"
    exit 1
fi
echo "pass: no leaf clock in the idle run and no gate closed within 64 cycles of an output word, $(wc -w <<< "$runs") runs"
