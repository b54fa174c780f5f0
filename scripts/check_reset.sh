#!/usr/bin/env bash
# ============================================================================
# check_reset.sh  --  power-up simulations of the top's reset
# ============================================================================
# Usage: check_reset.sh, from the project's root. SIMULATE holds the
# simulator's command, SIMULATE_RANDOM the same from a random start state
# (words SEED and MODULE replaced here), CELL_MODELS the kit's cell models
# for the cells that the RTL instantiates, and CHECK_DIR the folder for the
# file lists and logs. RESET_SOURCES, if set, replaces the RTL file list.
# RANDOM_SEEDS sets the number of random starts (100). RESET_NETLIST, if
# set, lists the netlists of the top and its partition, which run GATE_SEEDS
# random starts (3) under SIMULATE_GATES_RANDOM. RESET_PROBE, if set, names
# files that join the four-state run alone. The run keeps its one top, so a
# probe module binds itself into reset_xcheck_tb.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/reset}
log=$checks/reset.log
seeds=${RANDOM_SEEDS:-100}
gate_seeds=${GATE_SEEDS:-3}
mkdir -p "$checks"

if ! [[ $seeds =~ ^[1-9][0-9]*$ && $gate_seeds =~ ^[1-9][0-9]*$ ]]; then
    echo "FAIL: RANDOM_SEEDS ($seeds) and GATE_SEEDS ($gate_seeds) must be positive"
    exit 1
fi

for name in SIMULATE SIMULATE_RANDOM CELL_MODELS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: $name is not set"
        exit 1
    fi
done

# File lists
# The PLL stub in the RTL gives way to its behavioural model.
sources=${RESET_SOURCES:-$(ls rtl/yice_pkg.sv; ls rtl/*.sv | grep -v -e '^rtl/yice_pkg.sv$' -e '^rtl/yice_pll.sv$')}
models="model/yice_pll_ctl.sv
model/yice_pll.sv
model/fakeram_256x128.sv"
lists="$checks/reset.f $checks/random.f"
printf '%s\n' "$CELL_MODELS" "$sources" "$models" tests/reset_xcheck_tb.sv ${RESET_PROBE:-} > "$checks/reset.f"
printf '%s\n' "$CELL_MODELS" "$sources" "$models" tests/reset_random_tb.sv > "$checks/random.f"
if [ -n "${RESET_NETLIST:-}" ]; then
    printf '%s\n' +define+RESET_GATES "$CELL_MODELS" rtl/yice_pkg.sv $RESET_NETLIST "$models" tests/reset_random_tb.sv \
        > "$checks/gates.f"
    lists="$lists $checks/gates.f"
fi
for list in $lists; do
    while read -r file; do
        if [ ! -s "$file" ]; then
            echo "FAIL: $file is missing or empty"
            exit 1
        fi
    done < <(grep -v '^+' "$list")
done

# Four-state power-up
status=0
timeout 300 $SIMULATE -f "$checks/reset.f" --top reset_xcheck_tb > "$log" 2>&1 || status=$?
grep -E 'lock at|after reset|HELD|ERROR|Error|error' "$log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
    echo "FAIL: four-state reset simulation (exit $status, log $log)"
    exit 1
fi
echo "pass: $(grep '^RESET PASS' "$log")"

# Random start states
# An RTL seed takes under a second and a netlist seed under a minute, so a
# seed past its limit has hung.
random_runs() {
    local kind=$1 command=$2 list=$3 count=$4 limit=$5
    local folder=$checks/$kind passed=0 failed=0 seed status run
    rm -rf "$folder"
    mkdir -p "$folder"
    for seed in $(seq 1 "$count"); do
        run=${command//SEED/$seed}
        run=${run//MODULE/yice_top}
        status=0
        timeout "$limit" $run -f "$list" --top reset_random_tb > "$folder/seed$seed.log" 2>&1 || status=$?
        if [ "$status" -eq 0 ] && grep -q '^RANDOM PASS' "$folder/seed$seed.log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "$kind seed $seed (exit $status): $(grep -m 1 -E 'early release|no core reset|ERROR|Error|error' "$folder/seed$seed.log" || echo 'no end marker')"
        fi
    done
    echo "$kind random start: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

start=$SECONDS
random_runs rtl "$SIMULATE_RANDOM" "$checks/random.f" "$seeds" 60 || status=1
if [ -n "${RESET_NETLIST:-}" ]; then
    random_runs gates "${SIMULATE_GATES_RANDOM:?not set}" "$checks/gates.f" "$gate_seeds" 300 || status=1
fi
echo "random starts took $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
    echo "FAIL: core reset released early or not at all from a random start (logs $checks/rtl, $checks/gates)"
    exit 1
fi
if [ -n "${RESET_NETLIST:-}" ]; then
    echo "pass: no early core reset release from $seeds random starts of the RTL and $gate_seeds of the netlist"
else
    echo "pass: no early core reset release from $seeds random starts of the RTL"
fi
