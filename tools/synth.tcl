# ============================================================================
# synth.tcl  --  synthesis of one level by gatesyn
# ============================================================================
# Words: top, netlist, constraints, then the RTL files

lassign $argv top netlist constraints
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set out_dir [file dirname $netlist]

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT first so that it sets the units and the flops, then LVT.
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty views/yice_pll_ss.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Fractional drives crowd the pins. DFFHQx4 has no scan twin, and the scan
# flops are placed by the flow alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and its polarity, so that the
# register checks of sign-off and the scan chains find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set boxes {yice_pll}
if {$top eq "yice_top"} {
    lappend boxes yice_chan
}
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $constraints

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 20 > $out_dir/synth_paths.rpt
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $netlist
