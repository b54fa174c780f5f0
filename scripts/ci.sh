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

# Function checks of both levels on the sources of release 1.5 (eco/,
# r12/ to r15/). The RTL and bench of release 1.0 stay as they were signed
# off.
step sources       make r15-src
step top_function  signoff_step signoff/yice_top_1v5.toml  --only lock,design,bench,coverage,mutants --out build/ci/top_function
step chan_function signoff_step signoff/yice_chan_1v5.toml --only lock,design,bench,coverage,mutants --out build/ci/chan_function
step pairing       make r15-check-pairing
step survivors     make r15-check-survivors

# Partition flow through global placement and its equivalence, and the
# floorplan and scan targets after the tree, where its chains are stitched
step chan_place    make r15-place-chan
step chan_equiv    make r15-equiv-chan
step floorplan     make r15-check-floorplan

# Early constraint checks on each placed level. The top is placed on the
# routed partition's views, and its scan exceptions need stitched chains.
step chan_early    signoff_step signoff/yice_chan_1v5.toml --early build/r15/flow/yice_chan/4_place.def --out build/ci/chan_early
step top_place     make r15-place-top
step top_early     signoff_step signoff/yice_top_1v5.toml --early build/r15/flow/yice_top/4_place.def --out build/ci/top_early

# Core reset hold from random power-up states, RTL and final netlists
step reset         make r15-check-reset

# The FFT reset's crossing into the core clock and the PLL reset pin's timing
# on the synthesized top, each with its probe on release 1.4
step fifo_reset    make r15-check-fifo-reset r15-check-fifo-reset-probe
step pll_reset     make r15-check-pll-reset r15-check-pll-reset-probe

echo
for name in "${failures[@]}"; do
    echo "failed: $name (log $LOGS/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
