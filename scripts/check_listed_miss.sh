#!/usr/bin/env bash
# ============================================================================
# check_listed_miss.sh  --  a known pairing miss, held to its pending row
# ============================================================================
# Usage: check_listed_miss.sh, from the project's root. SIMULATE holds the
# simulator's command and CHECK_DIR the folder for the file list and log.
# LISTED_FILES names a file list to run as it stands. Without it the list is
# made from LISTED_SOURCES, a source tree with rtl/ and tb/, the RTL file
# names of LISTED_DESIGN and the kit's cell models in CELL_MODELS.
# LISTED_PENDING is the list of pending rows, LISTED_TIMEOUT the limit of
# the run in seconds.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/listed}
pending=${LISTED_PENDING:-signoff/pending}
design=${LISTED_DESIGN:-r13/yice_top.json}
limit=${LISTED_TIMEOUT:-300}
row=c4-two-skips
run=skip_two
mkdir -p "$checks"

if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL: SIMULATE is not set"
    exit 1
fi
program=${SIMULATE%% *}
if ! command -v "$program" > /dev/null; then
    echo "FAIL: the simulator ($program) is not installed"
    exit 1
fi
if [ ! -f "$pending" ]; then
    echo "FAIL: $pending is missing"
    exit 1
fi

# File list
if [ -n "${LISTED_FILES:-}" ]; then
    list=$LISTED_FILES
else
    sources=${LISTED_SOURCES:?LISTED_FILES or LISTED_SOURCES must be set}
    if [ -z "${CELL_MODELS:-}" ]; then
        echo "FAIL: CELL_MODELS is not set"
        exit 1
    fi
    rtl_names=$(python3 -c "import json, os, sys; print('\n'.join(os.path.basename(f) for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('rtl/yice_pll.sv')))" "$design")
    list=$checks/listed.f
    printf '%s\n' "$CELL_MODELS" $(sed "s|^|$sources/rtl/|" <<< "$rtl_names") \
        model/yice_pll_ctl.sv model/yice_pll.sv model/fakeram_256x128.sv \
        "$sources/tb/yice_ref.sv" "$sources/tb/yice_tb.sv" > "$list"
fi
if [ ! -s "$list" ]; then
    echo "FAIL: file list $list is missing or empty"
    exit 1
fi
while read -r file; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done < "$list"

# Run
log=$checks/$run.log
status=0
timeout "$limit" $SIMULATE -f "$list" --top yice_tb +test=$run > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "FAIL: $run timed out after $limit s (log $log)"
    exit 1
fi
verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL [0-9]+ errors|FAIL too many errors)$' "$log" || true)
if [ -z "$verdict" ]; then
    echo "FAIL: $run gave no verdict (exit $status, log $log)"
    tail -3 "$log"
    exit 1
fi

# Verdict against the pending row
# The miss is a decision paired in step with the samples of another symbol.
# Any other failure in the run is not the listed one.
listed=0
if grep -q -E "^$row([[:space:]]|$)" "$pending"; then
    listed=1
fi
miss_pattern='^BENCH FAIL [0-9]+ ps: channel [0-9] in step, decision of symbol serial [0-9]+ at subcarrier [0-9]+ compared with the samples of serial [0-9]+$'
failures=$(grep -c -E '^BENCH FAIL [0-9]+ ps: ' "$log" || true)
misses=$(grep -c -E "$miss_pattern" "$log" || true)
first_miss=$(grep -m 1 -E "$miss_pattern" "$log" | sed 's/^BENCH FAIL //' || true)

if [ "$verdict" = "BENCH PASS" ]; then
    if [ "$listed" -eq 1 ]; then
        echo "FAIL: $run passes, so the row $row in $pending must go (log $log)"
        exit 1
    fi
    echo "pass: $run, and $pending holds no row $row"
    exit 0
fi
if [ "$misses" -eq 0 ] || [ "$misses" -ne "$failures" ]; then
    echo "FAIL: $run failed with $((failures - misses)) failures other than the listed miss (log $log)"
    grep -E '^BENCH FAIL [0-9]+ ps: ' "$log" | grep -v -E "$miss_pattern" | head -3
    exit 1
fi
if [ "$listed" -eq 0 ]; then
    echo "FAIL: $run misses ($first_miss), and $pending holds no row $row"
    exit 1
fi
echo "miss (listed): $row: $run, $misses pairing failures, the first at $first_miss"
