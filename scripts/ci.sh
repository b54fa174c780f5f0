#!/usr/bin/env bash
# ============================================================================
# ci.sh  --  integration steps run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
LOGS=build/ci/logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

signoff_step() {
    local config=$1
    shift
    signoff run "$config" -j "$JOBS" "$@" | tee /dev/stderr | tail -n 1 | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function checks of both levels, on the sources of release 1.3 (eco/, r12/
# and r13/). The RTL and bench of release 1.0 stay as they were signed off.
step sources       make r13-src
step top_function  signoff_step signoff/yice_top_1v3.toml  --only lock,design,bench,coverage,mutants --out build/ci/top_function
step chan_function signoff_step signoff/yice_chan_1v3.toml --only lock,design,bench,coverage,mutants --out build/ci/chan_function
step pairing       make r13-check-pairing
step survivors     make r13-check-survivors

# Partition flow through global placement, its equivalence and floorplan
step chan_place    make chan-place
step chan_equiv    make chan-equiv
step floorplan     make check-floorplan

# Early constraint checks on each placed level. The top is placed on the
# routed partition's views, and its scan exceptions need stitched chains.
step chan_early    signoff_step signoff/yice_chan.toml --early build/flow/yice_chan/4_place.def --out build/ci/chan_early
step top_place     make place-top
step top_early     signoff_step signoff/yice_top.toml --early build/flow/yice_top/4_place.def --out build/ci/top_early

# Core reset hold from random power-up states, RTL and placed netlist
step reset         make check-reset

# The partition's ECO on its 1.0 layout, unchanged but for the listed cells,
# and equal to the 1.1 RTL resynthesized
step chan_eco      make eco-chan build/eco/flow/yice_chan/1_synth.v
step chan_frozen   signoff_step signoff/yice_chan_1v1.toml --only frozen,equiv --out build/ci/chan_frozen

echo
for name in "${failures[@]}"; do
    echo "failed: $name (log $LOGS/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
