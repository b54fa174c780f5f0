# ============================================================================
# leakage.tcl  --  standard-cell leakage of a final layout
# ============================================================================
# Run in the layout tool with FLOW_LEVEL, FLOW_DIR and FLOW_CORNER set, as
# make does. FLOW_CHECK_DB names the database. Leakage needs no activity, so
# the figure holds for every run of the bench.

source flow/setup.tcl
set database $::env(FLOW_CHECK_DB)
if {![file isfile $database]} {
    puts "ERROR: $level database $database does not exist"
    exit 1
}
open_stage $database

# ----------------------------------------------------------------------------
# Leakage by group
# ----------------------------------------------------------------------------
# The macros' row holds the SRAMs (and at the top the PLL and partitions),
# which are left out.
with_output_to_variable report {report_power -digits 6}
set groups [dict create]
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $leakage
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        puts "ERROR: no $group row in the power report"
        puts $report
        exit 1
    }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
puts [format "leakage %s %s: standard cells %.4f mW, macros %.4f mW" \
    $level $corner [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
