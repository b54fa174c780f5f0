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

# Spare cells, counted in the standard cells and shown apart
set spares [get_cells -quiet spare_*]
set spare_leakage 0.0
set spare_rows 0
if {[llength $spares]} {
    with_output_to_variable report {report_power -instances $spares -digits 9}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+spare_\S+$} $line -> leakage]} {
            set spare_leakage [expr {$spare_leakage + $leakage}]
            incr spare_rows
        }
    }
    if {$spare_rows != [llength $spares]} {
        puts "ERROR: $spare_rows power rows for [llength $spares] spare cells"
        exit 1
    }
}
puts [format "leakage %s %s: standard cells %.4f mW, of which %d spare cells %.1f nW, macros %.4f mW" \
    $level $corner [expr {$cells * 1e3}] $spare_rows [expr {$spare_leakage * 1e9}] [expr {[dict get $groups Macro] * 1e3}]]
