# ============================================================================
# place.tcl  --  release 1.2 global and detailed placement
# ============================================================================
# As the placement of releases 1.0 and 1.1, but the scan chains are not
# stitched here: the tree stage stitches them in clock-leaf order.

source flow/setup.tcl
open_stage $build/3_pdn.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
set density 0.60
global_placement -density $density -skip_io -timing_driven

# Every port that switches gets a buffer of its own, scan ports included.
buffer_ports -inputs -outputs

estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Repair buffers join the supply nets here. The scan inputs stay open until
# the tree stage, which checks the constraints once the chains are stitched.
global_connect
check_macros
check_supplies $supply_nets

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $build/4_place_setup.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 \
    > $build/4_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_place_hold.rpt
report_worst_slack -max -digits 1 > $build/4_place_summary.rpt
report_tns -digits 1 >> $build/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_electrical.rpt
report_design_area >> $build/4_place_summary.rpt

save_stage 4_place
write_verilog $build/4_place.v
