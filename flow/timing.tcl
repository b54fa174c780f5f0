# ============================================================================
# timing.tcl  --  final timing of a level at one corner
# ============================================================================

source flow/setup.tcl
open_stage $build/7_final.odb

# The constraints are read on the extracted wires, which set the port
# budgets' reference pin, as at sign-off.
read_spef $build/7_final.spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set prefix $build/7_timing_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_hold.rpt
report_clock_latency -digits 1 > ${prefix}_clock.rpt
report_clock_skew -digits 1 >> ${prefix}_clock.rpt
report_clock_skew -hold -digits 1 >> ${prefix}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

set summary [open ${prefix}_summary.rpt w]
puts $summary "corner $corner"
close $summary
report_worst_slack -max -digits 1 >> ${prefix}_summary.rpt
report_tns -digits 1 >> ${prefix}_summary.rpt
report_worst_slack -min -digits 1 >> ${prefix}_summary.rpt
report_tns -min -digits 1 >> ${prefix}_summary.rpt
report_design_area >> ${prefix}_summary.rpt
