# ============================================================================
# eco_edits.tcl  --  release 1.2 repairs after routing
# ============================================================================

source r12/settings.tcl
source r12/hold.tcl

proc repair_hold_hook {} {
    repair_hold_by_class $::r12_hold_register_eco $::r12_hold_sram_eco
    set added [sram_hold_step $::r12_sram_hold_target]
    puts "hold: $added SRAM hold buffers"
}
