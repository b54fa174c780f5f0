# ============================================================================
# route.tcl  --  hold-off nets routed on the 1.3 top
# ============================================================================

# Only the nets whose pins the edits change lose their wires and are routed
# again. Filler and every cell of 1.3 stay where they are.
source flow/setup.tcl
source r14/edits.tcl

read_db $build/6_start.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -start_incremental
set touched [apply_holdoff_edits $block $build/edits.txt]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route: [llength $touched] nets to route"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/6_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/6_route_antenna.rpt]
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
    set report [open $build/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
    error "route: the routed top has $violations router and $antennas antenna violations"
}
save_stage 6_route
