# ============================================================================
# route.tcl  --  global and detailed routing, antenna check
# ============================================================================

set repair_corners {ss ff}
source flow/setup.tcl
open_stage $build/5_cts.odb

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 carries the rails' vias and the pin access, so it keeps a third of its
# tracks in reserve.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-[lindex [split $signal_layers -] 1] 0.15
global_route -congestion_report_file $build/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/6_global_summary.rpt
report_tns -digits 1 >> $build/6_global_summary.rpt
report_worst_slack -min -digits 1 >> $build/6_global_summary.rpt

# Hold on the routed wires, at both corners, and the routes again for the
# cells that this adds.
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $build/6_global_summary.rpt
report_worst_slack -min -digits 1 >> $build/6_global_summary.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/6_route_drc.rpt -save_guide_updates -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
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
