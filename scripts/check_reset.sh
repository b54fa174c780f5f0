#!/usr/bin/env bash
# ============================================================================
# check_reset.sh  --  four-state power-up simulation of the top RTL
# ============================================================================
# Usage: check_reset.sh, from the project's root. SIMULATE holds the
# simulator's command, CELL_MODELS the kit's cell models for the cells that
# the RTL instantiates, and CHECK_DIR the folder for the file list and log.
# RESET_SOURCES, if set, replaces the RTL file list.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/reset}
log=$checks/reset.log
mkdir -p "$checks"

# The PLL stub in the RTL gives way to its behavioural model.
sources=${RESET_SOURCES:-$(ls rtl/yice_pkg.sv; ls rtl/*.sv | grep -v -e '^rtl/yice_pkg.sv$' -e '^rtl/yice_pll.sv$')}
{
    echo "$CELL_MODELS"
    echo "$sources"
    echo model/yice_pll_ctl.sv
    echo model/yice_pll.sv
    echo model/fakeram_256x128.sv
    echo tests/reset_xcheck_tb.sv
} > "$checks/reset.f"
while read -r file; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done < "$checks/reset.f"

status=0
timeout 300 $SIMULATE -f "$checks/reset.f" --top reset_xcheck_tb > "$log" 2>&1 || status=$?
grep -E 'lock at|after reset|ERROR|Error|error' "$log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
    echo "FAIL: four-state reset simulation (exit $status, log $log)"
    exit 1
fi
echo "pass: $(grep '^RESET PASS' "$log")"
