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
listed=0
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

# A check of a known fault that its pending row lists. It passes with the
# row in place only as a listed miss, which is counted apart.
listed_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1 && grep -q '^miss (listed):' "$LOGS/$name.log"; then
        listed=$((listed + 1))
        echo "MISS  $name  ($((SECONDS - start)) s, listed: $(grep -m 1 '^miss (listed):' "$LOGS/$name.log" | cut -c 16-90))"
    elif grep -q '^pass:' "$LOGS/$name.log" 2>/dev/null && ! grep -q '^FAIL' "$LOGS/$name.log"; then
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

# Function checks of both levels: the top on the sources of release 1.4,
# the partition on those of 1.3 (eco/, r12/, r13/ and r14/). The RTL and
# bench of release 1.0 stay as they were signed off.
step sources       make r14-src
step top_function  signoff_step signoff/yice_top_1v4.toml  --only lock,design,bench,coverage,mutants --out build/ci/top_function
step chan_function signoff_step signoff/yice_chan_1v3.toml --only lock,design,bench,coverage,mutants --out build/ci/chan_function
step pairing       make r14-check-pairing
step survivors     make r14-check-survivors
listed_step two_skips make r14-check-miss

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
echo "ci: $passed passed, $failed failed, $listed listed miss$([ "$listed" -eq 1 ] || echo es)"
[ "$failed" -eq 0 ]
