#!/usr/bin/env bash
# ============================================================================
# check_survivors.sh  --  tests that kill the top's surviving mutants
# ============================================================================
# Usage: check_survivors.sh, from the project's root. SIMULATE holds the
# simulator's command, CELL_MODELS the kit's cell models and CHECK_DIR the
# folder for the mutated copies, file lists and logs. SURVIVOR_SOURCES is
# the patched 1.1 source tree (build/eco/src) and SURVIVOR_DESIGN the
# description whose RTL file list is read (eco/yice_top.json).
set -euo pipefail

checks=${CHECK_DIR:-build/checks/survivors}
sources=${SURVIVOR_SOURCES:-build/eco/src}
design=${SURVIVOR_DESIGN:-eco/yice_top.json}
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
if [ ! -d "$sources/rtl" ]; then
    echo "FAIL: $sources/rtl is missing (make eco-src)"
    exit 1
fi

# File lists
# The description names the RTL files, taken here from one RTL folder, and
# the PLL stub gives way to its behavioural model.
rtl_names=$(python3 -c "import json, os, sys; print('\n'.join(os.path.basename(f) for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('rtl/yice_pll.sv')))" "$design")

file_list() {
    local rtl_dir=$1 test=$2 list=$3
    printf '%s\n' "$CELL_MODELS" $(sed "s|^|$rtl_dir/|" <<< "$rtl_names") \
        model/yice_pll_ctl.sv model/yice_pll.sv model/fakeram_256x128.sv "$test" > "$list"
    while read -r file; do
        if [ ! -s "$file" ]; then
            echo "FAIL: $file is missing or empty"
            return 1
        fi
    done < "$list"
}

# One run, echoing pass, fail or broken from the test's summary line
run_test() {
    local list=$1 top=$2 tag=$3 log=$4 status=0
    timeout 300 $SIMULATE -f "$list" --top "$top" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^$tag PASS" "$log"; then
        echo pass
    elif grep -q "^$tag FAIL" "$log"; then
        echo fail
    else
        echo "broken (exit $status)"
    fi
}

failed=0

# ----------------------------------------------------------------------------
# Mutant 25: clk_test held low at pin B1 of the bypass mux
# ----------------------------------------------------------------------------
# In shift mode clk_core_out must copy clk_ref. The mutated mux gives no
# core clock there, in reset and after lock.
test=tests/bypass_clock_tb.sv
folder=$checks/mutant25
rm -rf "$folder"
mkdir -p "$folder"
cp -r "$sources/rtl" "$folder/rtl"
sed -i "s/\.B1 (clk_test)/.B1 (1'b0)/" "$folder/rtl/yice_clk_mux.sv"
changed=$(diff "$sources/rtl/yice_clk_mux.sv" "$folder/rtl/yice_clk_mux.sv" | grep -c '^>' || true)

file_list "$sources/rtl" "$test" "$folder/clean.f"
file_list "$folder/rtl" "$test" "$folder/mutant.f"

clean=$(run_test "$folder/clean.f" bypass_clock_tb BYPASS "$folder/clean.log")
echo "mutant 25, $sources: $clean (log $folder/clean.log)"
if [ "$clean" != pass ]; then
    echo "FAIL: mutant 25: the bypass test does not pass on $sources"
    grep -m 3 -E 'ERROR|BYPASS FAIL' "$folder/clean.log" || true
    failed=1
fi

if [ "$changed" -ne 1 ]; then
    echo "FAIL: mutant 25: the edit changed $changed lines of yice_clk_mux.sv, 1 expected"
    failed=1
else
    mutant=$(run_test "$folder/mutant.f" bypass_clock_tb BYPASS "$folder/mutant.log")
    echo "mutant 25, mutated copy: $mutant (log $folder/mutant.log)"
    grep -m 2 'BYPASS.*clk_core_out gave' "$folder/mutant.log" || true
    if [ "$mutant" != fail ]; then
        echo "FAIL: mutant 25: the bypass test does not fail on the mutated copy"
        failed=1
    fi
fi

if [ "$failed" -ne 0 ]; then
    echo "FAIL: surviving mutants (logs $checks)"
    exit 1
fi
echo "pass: the bypass test passes on $sources and kills mutant 25"
