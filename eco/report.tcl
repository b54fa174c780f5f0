# ============================================================================
# report.tcl  --  record of the release 1.1 ECO at one level
# ============================================================================

lassign $argv level build
set summary [open $build/6_eco_summary.rpt w]

proc read_list {path} {
    set file [open $path]
    set value [read $file]
    close $file
    return $value
}

set changes [read_list $build/6_eco.changes]
puts $summary "release 1.1 eco $level, on the final layout of release 1.0"
puts $summary "edit: [dict get $changes edit]"
puts $summary ""

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
puts $summary [format "%-28s %8s" change count]
foreach {key label} {added "cells added" resized "cells resized" removed "cells removed" moved "cells moved"
        rerouted "nets routed again" sram_hold "SRAM inputs delayed"} {
    puts $summary [format "%-28s %8d" $label [llength [dict get $changes $key]]]
}
puts $summary [format "%-28s %8d" "filler cells removed" [dict get $changes fill_removed]]
puts $summary [format "%-28s %8d" "router violations" [dict get $changes violations]]
puts $summary [format "%-28s %8d" "antenna violations" [dict get $changes antennas]]
puts $summary ""

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts $summary "Extracted figures, one corner a session (ps, fF):"
puts $summary ""
puts $summary [format "%-6s %-18s %10s %10s" corner check "1.0 start" "1.1 eco"]
foreach corner {ss ff} {
    set before [dict get [read_list $build/6_start_$corner.check] figures]
    set after  [dict get [read_list $build/6_eco_$corner.check] figures]
    foreach key {"setup WNS" "setup TNS" "hold WNS" "hold TNS" "max slew slack" "max slew fails"
            "max cap slack" "max cap fails"} {
        puts $summary [format "%-6s %-18s %10s %10s" $corner $key [dict get $before $key] [dict get $after $key]]
    }
}
puts $summary ""

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
foreach {key label} {added "added" resized "resized" removed "removed" moved "moved" sram_hold "SRAM input, hold slack at FF before"} {
    foreach entry [dict get $changes $key] {
        puts $summary "$label: $entry"
    }
}
close $summary
