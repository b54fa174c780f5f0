# ============================================================================
# check_power.tcl  --  standard-cell power of one level from activity
# ============================================================================
# Run in the layout tool with FLOW_LEVEL and FLOW_DIR set, as make does.
# POWER_VCD names the activity file, POWER_SCOPES the instances of this level
# in it, and POWER_REPORT the file that receives one line a scope.
# FLOW_CHECK_DB names another database in place of the placed one.

set ::env(FLOW_CORNER) tt
source flow/setup.tcl
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/4_place.odb"}]
open_stage $database
estimate_parasitics -placement

# Clocks turn virtual here: the power tool gives the pins of a clock network
# the clock's own rate, which would hide every stopped clock of the idle run.
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock] [get_property $clock period]
}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}
delete_clock [all_clocks]
foreach {name period} $clocks {
    create_clock -name $name -period $period
}

# ----------------------------------------------------------------------------
# Power a scope
# ----------------------------------------------------------------------------
# Standard-cell power is the design's total less its macro and pad groups.
set report [open $::env(POWER_REPORT) w]
foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $::env(POWER_VCD)
    set result [sta::design_power [sta::cmd_scene]]
    set total [lindex $result 3]
    set macro [lindex $result 19]
    set pad   [lindex $result 23]
    set cells [expr {$total - $macro - $pad}]
    if {![string is double -strict $cells] || $cells <= 0.0} {
        error "no standard-cell power for $scope ($result)"
    }
    report_power
    puts $report [format "%s %s %.6e %.6e" $level $scope $cells $total]
    puts [format "power: %s %s standard cells %.3f mW, all %.3f mW" $level $scope [expr {$cells * 1e3}] [expr {$total * 1e3}]]
}
close $report
