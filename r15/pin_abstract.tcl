# ============================================================================
# pin_abstract.tcl  --  partition abstract of an earlier stage
# ============================================================================

source flow/setup.tcl
open_stage $::env(FLOW_CHECK_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
