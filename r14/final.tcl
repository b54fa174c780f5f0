# ============================================================================
# final.tcl  --  final views of the 1.4 top, without new fill
# ============================================================================

# The 1.3 filler stays in place through the metal-only change, so the final
# stage only writes the views and extracts.
source flow/setup.tcl
open_stage $build/6_eco.odb

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_supplies $supply_nets

save_stage 7_final
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
