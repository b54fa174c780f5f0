# ============================================================================
# check_slvt.tcl  --  SLVT share of the standard cells
# ============================================================================
# Run in the layout tool with FLOW_LEVEL and FLOW_DIR set, as make does.
# FLOW_CHECK_DB names another database in place of the placed one.

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_DIR)
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/4_place.odb"}]
set limit    32.0

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------
# Taps, fill and decaps have no signal pins and are not counted.
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        continue
    }
    if {[dict exists $counts $flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]

if {$total == 0 || $other > 0} {
    puts "FAIL: $level has $total standard cells, $other of an unknown threshold voltage"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%-10s %8s %8s %8s %8s %8s" level RVT LVT SLVT cells "SLVT %"]
puts [format "%-10s %8d %8d %8d %8d %8.2f" $level [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total $share]
if {$share > $limit} {
    puts [format "FAIL: SLVT share of %s %.2f%%, above %.0f%%" $level $share $limit]
    exit 1
}
puts [format "pass: SLVT share of %s %.2f%%, at most %.0f%%" $level $share $limit]
