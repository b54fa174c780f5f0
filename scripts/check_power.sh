#!/usr/bin/env bash
# ============================================================================
# check_power.sh  --  idle against sustained power of the routed block
# ============================================================================
# Usage: check_power.sh, from the project's root, as make check-power runs it.
set -euo pipefail

checks=${CHECK_DIR:-build/checks/power}
netlists=${POWER_NETLISTS:-build/checks/final}
sources=${POWER_SOURCES:-.}
limit=15
jobs=${POWER_JOBS:-1}
partitions="u_chan0 u_chan1 u_chan2 u_chan3"
mkdir -p "$checks"

fail() {
    echo "FAIL: $*"
    exit 1
}

for name in CELL_MODELS SIMULATE_GATES LAYOUT POWER_CHAN_DB POWER_CHAN_SPEF POWER_TOP_DB POWER_TOP_SPEF; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$CELL_MODELS" "$netlists/yice_chan/netlist.v" "$netlists/yice_top/netlist.v" \
    "$POWER_CHAN_DB" "$POWER_CHAN_SPEF" "$POWER_TOP_DB" "$POWER_TOP_SPEF"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# ----------------------------------------------------------------------------
# Activity of both runs
# ----------------------------------------------------------------------------
# The idle window starts once the partition gates have closed. The sustained
# window is one whole pass (4,096 core cycles) of the decoding phase. Since
# release 1.5 the decisions of the first symbol after a core reset are
# erased and update no table, so the window lies in the second symbol's
# passes, which begin at about 39 us.
cat > "$checks/gates.f" <<LIST
$CELL_MODELS
model/fakeram_256x128.sv
model/yice_pll_ctl.sv
model/yice_pll.sv
$netlists/yice_chan/netlist.v
$netlists/yice_top/netlist.v
$sources/rtl/yice_pkg.sv
$sources/tb/yice_ref.sv
$sources/tb/yice_tb.sv
tests/power_dump.sv
LIST

window() {
    case $1 in
        idle)     echo "+power_from_ns=1500 +power_ns=3000" ;;
        workload) echo "+power_from_ns=41000 +power_ns=4000" ;;
    esac
}

for run in idle workload; do
    rm -f "$checks/$run.vcd"
    status=0
    timeout 3600 $SIMULATE_GATES -f "$checks/gates.f" --top yice_tb --top power_dump +test=$run \
        +dump="$checks/$run.vcd" $(window $run) > "$checks/$run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || ! grep -q 'POWER WINDOW closes' "$checks/$run.log" || [ ! -s "$checks/$run.vcd" ]; then
        fail "$run run gave no activity (exit $status, log $checks/$run.log)"
    fi
    if grep -q 'BENCH FAIL' "$checks/$run.log"; then
        fail "$run run failed in the bench before its window closed (log $checks/$run.log)"
    fi
    grep 'POWER WINDOW' "$checks/$run.log" | sed "s/^/$run: /"
done

# ----------------------------------------------------------------------------
# Power of each level, copy and run
# ----------------------------------------------------------------------------
# One session a scope, at most POWER_JOBS at once
session() {
    local run=$1 level=$2 scope=$3 name=$4 database spef
    if [ "$level" = yice_top ]; then
        database=$POWER_TOP_DB spef=$POWER_TOP_SPEF
    else
        database=$POWER_CHAN_DB spef=$POWER_CHAN_SPEF
    fi
    FLOW_LEVEL=$level FLOW_DIR=$(dirname "$database") POWER_DB=$database POWER_SPEF=$spef \
        POWER_VCD=$checks/$run.vcd POWER_SCOPES=$scope POWER_REPORT=$checks/${run}_$name.txt \
        $LAYOUT scripts/check_power.tcl > "$checks/${run}_$name.out" 2>&1
}

for run in idle workload; do
    rm -f "$checks/${run}"_*.txt "$checks/${run}"_*.status
    for name in top $partitions; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        if [ $name = top ]; then
            level=yice_top scope=yice_tb/dut
        else
            level=yice_chan scope=yice_tb/dut/$name
        fi
        (
            status=0
            session $run $level $scope $name || status=$?
            echo $status > "$checks/${run}_$name.status"
        ) &
    done
done
wait
for run in idle workload; do
    for name in top $partitions; do
        [ "$(cat "$checks/${run}_$name.status" 2>/dev/null)" = 0 ] \
            || fail "power session $run $name failed (log $checks/${run}_$name.out)"
    done
done

# ----------------------------------------------------------------------------
# Sum and ratio
# ----------------------------------------------------------------------------
# Each report holds one line: level, scope, then clock tree, registers, other
# logic, SRAMs, PLL and their sum in watts.
for run in idle workload; do
    for name in top $partitions; do
        report=$checks/${run}_$name.txt
        [ -s "$report" ] || fail "no power report $report"
        awk 'END { if (NR != 1) exit 1 }
             NF != 8 { exit 1 }
             { for (field = 3; field <= 8; field++) if ($field !~ /^[0-9.eE+-]+$/ || $field < 0) exit 1
               if ($8 <= 0) exit 1 }' "$report" || fail "unreadable power report $report"
    done
done

cat "$checks"/idle_*.txt | sed 's/^/idle /' > "$checks/power.txt"
cat "$checks"/workload_*.txt | sed 's/^/workload /' >> "$checks/power.txt"

awk -v limit="$limit" '
    function row(label, values,    text, part) {
        text = sprintf("%-22s", label)
        for (part = 1; part <= 6; part++)
            text = text sprintf(" %10.3f", values[part] * 1e3)
        print text
    }
    {
        run = $1
        for (part = 1; part <= 6; part++) {
            sum[run, $2, part] += $(part + 3)
            all[run, part] += $(part + 3)
        }
        copies[run, $2]++
    }
    END {
        if (copies["idle", "yice_top"] != 1 || copies["idle", "yice_chan"] != 4 \
            || copies["workload", "yice_top"] != 1 || copies["workload", "yice_chan"] != 4) {
            print "FAIL: each run needs the top and four partitions"
            exit 1
        }
        printf "%-22s %10s %10s %10s %10s %10s %10s\n", "mW", "clock", "registers", "logic", "SRAM", "PLL", "all"
        for (order = 1; order <= 2; order++) {
            run = order == 1 ? "workload" : "idle"
            for (part = 1; part <= 6; part++) {
                top[part] = sum[run, "yice_top", part]
                chan[part] = sum[run, "yice_chan", part]
                block[part] = all[run, part]
            }
            row(run " top", top)
            row(run " partitions", chan)
            row(run " block", block)
            cells[run] = block[1] + block[2] + block[3]
        }
        ratio = 100.0 * cells["idle"] / cells["workload"]
        printf "standard cells: sustained %.3f mW, idle %.3f mW\n", cells["workload"] * 1e3, cells["idle"] * 1e3
        if (cells["workload"] <= 0.0 || ratio > limit) {
            printf "FAIL: idle standard-cell power %.2f%% of sustained, above %s%%\n", ratio, limit
            exit 1
        }
        printf "pass: idle standard-cell power %.2f%% of sustained, at most %s%%\n", ratio, limit
    }' "$checks/power.txt"
