# ============================================================================
# start.tcl  --  release 1.0 final layout as the start of the ECO
# ============================================================================

# The 1.0 layout is read from its final DEF with the views of release 1.1, so
# that the top's partition copies take the partition's new debit pin.
source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)

# Supply connections, which the DEF does not hold
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$level eq "yice_top"} {
    add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL
}
global_connect
write_db $build/6_start.odb
