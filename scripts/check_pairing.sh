#!/usr/bin/env bash
# ============================================================================
# check_pairing.sh  --  sample words and credit counts seen beside the bench
# ============================================================================
# Usage: check_pairing.sh, from the project's root. SIMULATE holds the
# simulator's command, CELL_MODELS the kit's cell models, CHECK_DIR the
# folder for the file list and logs, PAIRING_DESIGN the design's description
# and PAIRING_PROBE the probe's source. PAIRING_SOURCES, if set, replaces the
# description's RTL file list.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/pairing}
design=${PAIRING_DESIGN:?PAIRING_DESIGN is not set}
probe=${PAIRING_PROBE:?PAIRING_PROBE is not set}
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
sources=${PAIRING_SOURCES:-$(python3 -c "import json, sys; print('\n'.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('rtl/yice_pll.sv')))" "$design")}
bench=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
list=$checks/pairing.f
printf '%s\n' "$CELL_MODELS" $sources model/yice_pll_ctl.sv model/yice_pll.sv model/fakeram_256x128.sv \
    $bench "$probe" | awk '!seen[$0]++' > "$list"
while read -r file; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done < "$list"

# Bench runs
# Every run of the bench, the skip and lag runs among them, with the probe
# checking each paired sample word and each cycle's credit count.
runs="workload idle reset_core reset_fft lock_loss init early_last drop gate gain correlated restart
      skip_fill skip_full skip_mid skip_twice skip_reset skip_unseen lag_three hinit_min
      skip_two skip_paced skip_late lag_stall init_seeds lost_half skip_open"
failed=0
for run in $runs; do
    log=$checks/$run.log
    status=0
    timeout 300 $SIMULATE -f "$list" --top yice_tb --top chan_probe +test=$run > "$log" 2>&1 || status=$?
    summary=$(grep -E '^CHAN PROBE (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || [[ $summary != "CHAN PROBE PASS"* ]]; then
        echo "FAIL: $run (exit $status, log $log): ${summary:-no probe summary}"
        grep -E 'BENCH FAIL|CHAN PROBE [0-9]' "$log" | head -3 || true
        failed=$((failed + 1))
    else
        echo "pass: ${summary#CHAN PROBE PASS }"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL: $failed of $(echo $runs | wc -w) runs failed the pairing check"
    exit 1
fi
echo "pass: sample words and credit counts in $(echo $runs | wc -w) runs"
