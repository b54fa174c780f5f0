# ============================================================================
# handoff_sdc.tcl  --  constraints of one mode, resolved on the final layout
# ============================================================================

set clock_tree_built 1

source flow/setup.tcl
set final   $::env(FLOW_FINAL)
set mode    $::env(FLOW_MODE)
set handoff $::env(HANDOFF_DIR)

# The port budgets take their reference pins from the extracted arrivals,
# so the parasitics are read ahead of the constraints, as sign-off does.
foreach lib $lib_files {
    read_liberty $lib
}
read_db $build/$final.odb
read_spef $build/$final.spef
read_constraints $constraints_dir/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $handoff/$level.$mode.sdc
