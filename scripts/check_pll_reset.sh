#!/usr/bin/env bash
# ============================================================================
# check_pll_reset.sh  --  setup and hold at the PLL's rst pin
# ============================================================================
# Usage: check_pll_reset.sh, from the project's root. TIMER holds the
# timer's command up to its script, PLL_NETLIST the top's netlist, PLL_SDC
# its func constraints and CHECK_DIR the folder for reports and logs.
# PLL_SPEF, if set, gives the top's parasitics, and the clocks are then
# propagated. PLL_LIBERTY, if set, lists further views, such as the
# partition's, with the word CORNER in place of ss or ff.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/pll_reset}
mkdir -p "$checks"

for name in TIMER PLL_NETLIST PLL_SDC PLATFORM_DIR; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: $name is not set"
        exit 1
    fi
done
for file in "$PLL_NETLIST" "$PLL_SDC" ${PLL_SPEF:-}; do
    if [ ! -s "$file" ]; then
        echo "FAIL: $file is missing or empty"
        exit 1
    fi
done

# Timer sessions
failed=0
for corner in ss ff; do
    for exceptions in kept dropped; do
        report=$checks/${corner}_$exceptions.rpt
        rm -f "$report"
        if ! PLL_CORNER=$corner PLL_EXCEPTIONS=$exceptions PLL_REPORT=$report \
                $TIMER scripts/check_pll_reset.tcl > "$checks/${corner}_$exceptions.log" 2>&1; then
            echo "FAIL: the timer stopped at $corner ($exceptions), log $checks/${corner}_$exceptions.log"
            grep -m 3 -i 'error' "$checks/${corner}_$exceptions.log" || true
            exit 1
        fi
        if [ "$(tail -1 "$report" 2> /dev/null)" != done ]; then
            echo "FAIL: $report is incomplete"
            exit 1
        fi
    done

    # Every path a setup or hold check from a clk_ref register, with slack
    kept=$checks/${corner}_kept.rpt
    if ! awk -v corner="$corner" '
        NR == 1 && $1 == "session" {next}
        $1 == "done" && NF == 1 {next}
        $1 == "path" && NF == 7 {
            expect = ($2 == "max") ? "setup" : "hold"
            seen[$2] = 1
            if ($3 != expect || $4 != "register" || $5 != "clk_ref" || $6 == "none" || $6 + 0 < 0) {
                printf "FAIL: %s %s path from %s: %s, start %s on %s, slack %s\n", corner, $2, $7, $3, $4, $5, $6
                bad = 1
            } else {
                printf "pass: %s %s from %s (%s), slack %s ps\n", corner, expect, $7, $5, $6
            }
            next
        }
        {printf "FAIL: unparsed line %d of %s: %s\n", NR, FILENAME, $0; bad = 1}
        END {
            if (!seen["max"] || !seen["min"]) {
                printf "FAIL: %s has no %s path\n", corner, seen["max"] ? "hold" : "setup"
                bad = 1
            }
            exit bad
        }' "$kept"; then
        failed=1
    fi

    # Exceptions leave every path as it is
    if ! diff <(grep '^path' "$kept" | sort) <(grep '^path' "$checks/${corner}_dropped.rpt" | sort) \
            > "$checks/${corner}_exceptions.diff"; then
        echo "FAIL: $corner: an exception covers a path to the pin ($checks/${corner}_exceptions.diff)"
        sed 's/^/    /' "$checks/${corner}_exceptions.diff" | head -10
        failed=1
    else
        echo "pass: $corner: the paths and slacks are the same with the $(awk 'NR == 1 {print $4}' \
            "$checks/${corner}_dropped.rpt") path exceptions left out"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL: the PLL's rst pin is not timed from a clk_ref register with no exception and no negative slack"
    exit 1
fi
echo "pass: the PLL's rst pin is timed from clk_ref registers alone, with no exception, at SS and FF"
