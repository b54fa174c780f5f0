# ============================================================================
# route.tcl  --  release 1.2 global and detailed routing
# ============================================================================

set repair_corners {ss ff}
source flow/setup.tcl
source r12/settings.tcl
source r12/hold.tcl
open_stage $build/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-[lindex [split $signal_layers -] 1] 0.15
global_route -congestion_report_file $build/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/6_global_summary.rpt
report_tns -digits 1 >> $build/6_global_summary.rpt
report_worst_slack -min -digits 1 >> $build/6_global_summary.rpt

repair_hold_by_class $r12_hold_register_route $r12_hold_sram_route
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $build/6_global_summary.rpt
report_worst_slack -min -digits 1 >> $build/6_global_summary.rpt
report_design_area >> $build/6_global_summary.rpt
save_stage 6_global

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/6_route_drc.rpt -save_guide_updates -verbose 1

check_antennas -report_file $build/6_route_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
    set report [open $build/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set summary [open $build/6_route_summary.rpt w]
puts $summary "router violations $violations"
close $summary

save_stage 6_route
