#!/usr/bin/env bash
# ============================================================================
# check_flat.sh  --  flat timing of both levels in every mode
# ============================================================================
# Usage: check_flat.sh [signoff|flow], from the project's root. signoff, the
# default, reads the netlists and parasitics of the last finished sign-off
# runs, flow those of the layout flow. TOP_DIR and CHAN_DIR name other
# folders laid out alike, and CHECK_DIR the folder of the results.
# SPARE_FLOPS is the number of spare flip-flops in the flat design, whose
# clock pins stand on tie cells (none when unset).
set -euo pipefail

source=${1:-signoff}
checks=${CHECK_DIR:-build/checks/flat}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
modes="func shift"
corners="ss ff"

fail() {
    echo "FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
case $source in
    signoff)
        top_dir=${TOP_DIR:-build/signoff/yice_top}
        chan_dir=${CHAN_DIR:-build/signoff/yice_chan}
        for dir in "$top_dir" "$chan_dir"; do
            # A run in progress has no report yet, and its files may be half written.
            [ -s "$dir/report.json" ] || fail "$dir holds no finished sign-off run"
        done
        ;;
    flow)
        top_dir=${TOP_DIR:-build/flow/yice_top}
        chan_dir=${CHAN_DIR:-build/flow/yice_chan}
        ;;
    *)
        fail "unknown source $source, give signoff or flow"
        ;;
esac

netlist() {
    if [ "$source" = signoff ]; then echo "$1/layout/final.v"; else echo "$1/7_final.v"; fi
}

# The kit has one set of extraction rules, so the flow writes one SPEF.
parasitics() {
    if [ "$source" = signoff ]; then echo "$1/parasitics/${2^^}.spef"; else echo "$1/7_final.spef"; fi
}

for dir in "$top_dir" "$chan_dir"; do
    files=$(netlist "$dir")
    for corner in $corners; do
        files="$files $(parasitics "$dir" "$corner")"
    done
    for file in $files; do
        [ -s "$file" ] || fail "$file is missing or empty"
    done
done

rm -rf "$checks"
mkdir -p "$checks/liberty"

# ----------------------------------------------------------------------------
# Register libraries
# ----------------------------------------------------------------------------
# The clock gates' fall arc loses its condition on ENA and SE, which the
# timer reads as no edge while SE is held at 1 in shift mode.
for corner in $corners; do
    for vt in RVT LVT; do
        library=$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner^^}_nldm_220123.lib
        awk '
            /timing_type : combinational_fall;/ { fall = 1 }
            fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; removed++; next }
            /^ *}/ { fall = 0 }
            { print }
            END { if (removed != 10) exit 1 }' "$library" > "$checks/liberty/$(basename "$library")" \
            || fail "$library does not hold the ten clock gates' fall arcs"
    done
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Four single-threaded sessions side by side, one a mode and corner
declare -A jobs
for mode in $modes; do
    for corner in $corners; do
        out=$checks/${mode}_$corner
        mkdir -p "$out"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_LIBERTY=$checks/liberty PLATFORM_DIR=$platform \
            FLAT_TOP_NETLIST=$(netlist "$top_dir") FLAT_TOP_SPEF=$(parasitics "$top_dir" "$corner") \
            FLAT_CHAN_NETLIST=$(netlist "$chan_dir") FLAT_CHAN_SPEF=$(parasitics "$chan_dir" "$corner") \
            sta -no_init -no_splash -threads 1 -exit scripts/check_flat.tcl > "$out/sta.log" 2>&1 &
        jobs[${mode}_$corner]=$!
    done
done

failed=0
for session in "${!jobs[@]}"; do
    if ! wait "${jobs[$session]}"; then
        echo "FAIL: session $session stopped (log $checks/$session/sta.log)"
        grep -E '^Error' "$checks/$session/sta.log" | head -5 || true
        failed=1
    fi
    for report in results.txt annotation.rpt clocks.rpt setup.rpt hold.rpt skew.rpt boundary_setup.rpt boundary_hold.rpt; do
        if [ ! -s "$checks/$session/$report" ]; then
            echo "FAIL: $checks/$session/$report is missing or empty"
            failed=1
        fi
    done
done
[ "$failed" -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------
# Expected: the kit's timing groups on outputs, black boxes for the cells
# without logic (fill, decap, tap), and the PLL's lock pin, which has no
# arc and so starts no path.
for mode in $modes; do
    for corner in $corners; do
        log=$checks/${mode}_$corner/sta.log
        unexpected=$(grep -E '^(Warning|Error)' "$log" \
            | grep -vE '^Warning 1212: .*timing group from output port\.$' \
            | grep -vE '^Warning 198: .* module (FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_[RL] not found\. Creating black box for [^ ]+\.$' \
            | grep -vE "^Warning 1554: constraints/yice_top\.$mode\.sdc line [0-9]+, 'u_pll/lock' is not a valid start point\.$" \
            || true)
        if [ -n "$unexpected" ]; then
            echo "FAIL: unexpected messages in $log:"
            echo "$unexpected" | head -10
            exit 1
        fi
    done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
results=()
for mode in $modes; do
    for corner in $corners; do
        results+=("$checks/${mode}_$corner/results.txt")
    done
done

{
    origin=$([ "$source" = signoff ] && echo "the last sign-off runs" || echo "the layout flow")
    echo "Flat timing of yice_top with the netlists of both levels, from $origin"
    echo
    for file in $(netlist "$top_dir") $(netlist "$chan_dir") \
        $(for corner in $corners; do parasitics "$top_dir" "$corner"; parasitics "$chan_dir" "$corner"; done | sort -u); do
        echo "$(date -r "$file" '+%Y-%m-%d %H:%M')  $file"
    done
    if [ "$source" = signoff ]; then
        for level in yice_top yice_chan; do
            dir=$([ $level = yice_top ] && echo "$top_dir" || echo "$chan_dir")
            if [ build/flow/$level/7_final.def -nt "$dir/layout/final.def" ]; then
                echo "note: the layout in build/flow/$level is newer than the sign-off run in $dir"
            fi
        done
    fi
} > "$checks/summary.txt"

awk -v copies="$checks/copies.txt" -v spare_expected="${SPARE_FLOPS:-0}" '
    function fault(text) { faults[++nfaults] = text }
    function worse(old, new) { return old == "" || new + 0 < old + 0 }
    function low(old, new) { return old == "" || new + 0 < old + 0 ? new : old }
    function high(old, new) { return old == "" || new + 0 > old + 0 ? new : old }
    function range(a, b) { return a == "" ? "-" : sprintf("%.1f..%.1f", a, b) }

    FNR == 1 { file = FILENAME; ended[file] = 0; files[++nfiles] = file }

    $1 == "session" && NF == 3 && FNR == 1 {
        session = $2 " " $3; sessions[++nsessions] = session; next
    }
    $1 == "input" && NF == 4 { next }
    $1 == "annotation" && NF == 3 && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {
        unannotated[session] = $2; dangling[session] = $3
        if ($2 > 0) fault(session ": " $2 " loaded nets without parasitics")
        next
    }
    $1 == "unannotated" && NF == 2 { next }
    $1 == "unclocked" && NF == 2 && $2 ~ /^[0-9]+$/ {
        unclocked[session] = $2
        if ($2 > 0) fault(session ": " $2 " register clock pins that no clock reaches")
        next
    }
    $1 == "spare_clocks" && NF == 2 && $2 ~ /^[0-9]+$/ {
        spare_clocks[session] = $2
        if ($2 != spare_expected) fault(session ": " $2 " spare flip-flop clock pins, the census counts " spare_expected)
        next
    }
    $1 == "slack" && NF == 4 && ($2 == "setup" || $2 == "hold") && $3 ~ /^-?[0-9.]+$/ && $4 ~ /^-?[0-9.]+$/ {
        wns[session, $2] = $3; tns[session, $2] = $4
        if ($3 < 0) fault(session ": " $2 " slack " $3 " ps, TNS " $4 " ps")
        next
    }
    $1 == "worst" && NF == 5 && ($2 == "setup" || $2 == "hold") && $3 ~ /^-?[0-9.]+$/ {
        worst_slack[session, $2] = $3; worst_ends[session, $2] = $4 " -> " $5; next
    }
    $1 == "path" && NF == 9 && ($3 == "max" || $3 == "min") && $4 ~ /^(in|out|through)$/ \
            && $5 ~ /^-?[0-9.]+$/ && $6 ~ /^(-|-?[0-9.]+)$/ && $7 ~ /^-?[0-9.]+$/ {
        key = session SUBSEP $2 SUBSEP $3
        if (worse(worst[key], $5)) { worst[key] = $5; worst_path[key] = $8 " -> " $9 }
        counted[key]++
        # Clock arrivals of register-to-register paths
        if ($6 != "-" && $9 ~ /\//) {
            if ($4 == "in") { top = $6; inside = $7 } else if ($4 == "out") { top = $7; inside = $6 } else next
            top_low[key] = low(top_low[key], top); top_high[key] = high(top_high[key], top)
            in_low[key] = low(in_low[key], inside); in_high[key] = high(in_high[key], inside)
            skew = $7 - $6
            skew_low[key, $4] = low(skew_low[key, $4], skew); skew_high[key, $4] = high(skew_high[key, $4], skew)
        }
        next
    }
    $1 == "end" && NF == 1 { ended[file] = 1; next }
    {
        fault("unparsed line " FNR " of " FILENAME ": " $0)
    }

    END {
        for (i = 1; i <= nfiles; i++) if (!ended[files[i]]) fault(files[i] ": no end line, the session stopped early")
        if (nsessions != 4) fault("expected 4 sessions, read " nsessions)
        split("u_chan0 u_chan1 u_chan2 u_chan3", partitions, " ")

        # Each copy, into its own file
        print "Paths through the pins of each partition copy, in ps" > copies
        print "" > copies
        printf "%-6s %-6s %-7s %-5s %8s %6s %14s %14s %14s %14s  %s\n", "mode", "corner", "copy", "check", "slack", \
            "paths", "top clock", "copy clock", "skew in", "skew out", "worst startpoint -> endpoint" > copies
        for (s = 1; s <= nsessions; s++) {
            n = sessions[s]; split(n, part, " ")
            for (c = 1; c <= 2; c++) {
                side = c == 1 ? "max" : "min"
                all = n SUBSEP side
                for (p = 1; p <= 4; p++) {
                    key = n SUBSEP partitions[p] SUBSEP side
                    if (!(key in worst)) { fault(n ": no " side " path through " partitions[p]); continue }
                    if (!(key in top_low)) { fault(n ": no register-to-register " side " path through " partitions[p]); continue }
                    printf "%-6s %-6s %-7s %-5s %8s %6d %14s %14s %14s %14s  %s\n", part[1], part[2], partitions[p], \
                        c == 1 ? "setup" : "hold", worst[key], counted[key], range(top_low[key], top_high[key]), \
                        range(in_low[key], in_high[key]), range(skew_low[key, "in"], skew_high[key, "in"]), \
                        range(skew_low[key, "out"], skew_high[key, "out"]), worst_path[key] > copies
                    if (worse(boundary[all], worst[key])) { boundary[all] = worst[key]; boundary_path[all] = partitions[p] ": " worst_path[key] }
                    for (d = 1; d <= 2; d++) {
                        direction = d == 1 ? "in" : "out"
                        if ((key, direction) in skew_low) {
                            all_low[all, direction] = low(all_low[all, direction], skew_low[key, direction])
                            all_high[all, direction] = high(all_high[all, direction], skew_high[key, direction])
                        }
                    }
                }
            }
        }

        print ""
        print "Slack of every path, in ps"
        print ""
        printf "%-6s %-6s %10s %10s %10s %10s %12s %10s %7s\n", "mode", "corner", "setup WNS", "setup TNS", "hold WNS", \
            "hold TNS", "unannotated", "unclocked", "spares"
        for (s = 1; s <= nsessions; s++) {
            n = sessions[s]; split(n, part, " ")
            if (!((n, "setup") in wns) || !((n, "hold") in wns) || !(n in unannotated) || !(n in unclocked) \
                    || !(n in spare_clocks)) {
                fault(n ": slack, annotation or clocks missing")
            }
            printf "%-6s %-6s %10s %10s %10s %10s %12s %10s %7s\n", part[1], part[2], wns[n, "setup"], tns[n, "setup"], \
                wns[n, "hold"], tns[n, "hold"], unannotated[n], unclocked[n], spare_clocks[n]
        }
        print ""
        print "Spare flip-flop clock pins on their tie cells, counted apart: " spare_expected " in the census"
        print ""
        print "Worst path of each check, and of those through the partition pins, in ps"
        print ""
        printf "%-6s %-6s %-5s %-9s %8s  %s\n", "mode", "corner", "check", "scope", "slack", "startpoint -> endpoint"
        for (s = 1; s <= nsessions; s++) {
            n = sessions[s]; split(n, part, " ")
            for (c = 1; c <= 2; c++) {
                check = c == 1 ? "setup" : "hold"
                all = n SUBSEP (c == 1 ? "max" : "min")
                if (!((n, check) in worst_slack)) { fault(n ": no worst " check " path"); continue }
                printf "%-6s %-6s %-5s %-9s %8s  %s\n", part[1], part[2], check, "all", worst_slack[n, check], worst_ends[n, check]
                printf "%-6s %-6s %-5s %-9s %8s  %s\n", part[1], part[2], check, "boundary", boundary[all], boundary_path[all]
            }
        }
        print ""
        print "Skew (capture less launch clock arrival) of the register-to-register paths into"
        print "and out of the four copies: late arrivals for setup, early launch against late"
        print "capture for hold, without the common-path credit, in ps. Each copy is in"
        print "copies.txt."
        print ""
        printf "%-6s %-6s %-5s %14s %14s\n", "mode", "corner", "check", "skew in", "skew out"
        for (s = 1; s <= nsessions; s++) {
            n = sessions[s]; split(n, part, " ")
            for (c = 1; c <= 2; c++) {
                all = n SUBSEP (c == 1 ? "max" : "min")
                printf "%-6s %-6s %-5s %14s %14s\n", part[1], part[2], c == 1 ? "setup" : "hold", \
                    range(all_low[all, "in"], all_high[all, "in"]), range(all_low[all, "out"], all_high[all, "out"])
            }
        }
        print ""
        if (nfaults) {
            for (i = 1; i <= nfaults; i++) print "FAIL: " faults[i]
        } else {
            print "pass: no negative slack, every loaded net annotated and every register clocked, in func and shift at SS and FF"
        }
        exit (nfaults > 0)
    }' "${results[@]}" >> "$checks/summary.txt" || status=$?

cat "$checks/summary.txt"
exit "${status:-0}"
