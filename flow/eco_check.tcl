# ============================================================================
# eco_check.tcl  --  extracted timing and limits at one corner
# ============================================================================

# One corner a session, as at sign-off: with both corners loaded, the port
# budgets take another reference pin and port paths read up to 10 ps apart.
source flow/setup.tcl
set state $::env(FLOW_ECO_STATE)
open_stage $build/$state.odb

# The extraction rules hold one model, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$state.spef
read_spef $build/$state.spef

# The port budgets take their reference pin from the clock arrivals when the
# constraints are read, so they are read on the extracted wires, as at
# sign-off. Read before them, the partition's output ports failed hold at FF
# by 10 ps that sign-off timed at +54 ps.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [dict create]
foreach {check min_max} {setup max hold min} {
    dict set figures "$check WNS" [sta::format_time [sta::worst_slack_cmd $min_max] 1]
    dict set figures "$check TNS" [sta::format_time [sta::total_negative_slack_cmd $min_max] 1]
}

foreach {check name} {max_slew "max slew" max_capacitance "max cap"} {
    with_output_to_variable report {report_check_types -$check -max_count 1}
    set slack ""
    regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report -> slack
    dict set figures "$name slack" $slack
    with_output_to_variable report {report_check_types -$check -violators}
    dict set figures "$name fails" [regexp -all {\(VIOLATED\)} $report]
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
set failing [dict create setup {} hold {}]
foreach {check min_max} {setup max hold min} {
    with_output_to_variable report {
        report_checks -path_delay $min_max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
            -format end -digits 2
    }
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> pin slack]} {
            dict lappend failing $check $pin $slack
        }
    }
}

foreach {key value} $figures {
    puts "eco check $state $corner: $key $value"
}
puts "eco check $state $corner: [expr {[llength [dict get $failing setup]] / 2}] setup and\
    [expr {[llength [dict get $failing hold]] / 2}] hold endpoints failing"

set file [open $build/${state}_$corner.check w]
puts $file [list figures $figures failing $failing]
close $file
