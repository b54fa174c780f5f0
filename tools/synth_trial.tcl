# ============================================================================
# synth_trial.tcl  --  synthesis of one small module by gatesyn, in given cells
# ============================================================================
# Words: top, netlist, constraints, the cells that may be used (one word,
# names apart by blanks), then the RTL files. Every other library cell is
# barred, so that the netlist can be built from spare cells of those kinds.
# The scan flops stay barred, as in tools/synth.tcl: name the plain twin of
# the spare flop.

lassign $argv top netlist constraints cells
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set out_dir [file dirname $netlist]

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT alone: the spare cells are RVT.
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

set_dont_use {*}
unset_dont_use $cells
set_dont_use {SDF*}

# Constants from the tie-low among the cells, and no buffer between ports
foreach cell $cells {
    if {[string match TIELO* $cell]} {
        set_tie_cells -low [list $cell L] -per_port
    }
}
set_port_buffer -none

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# As in tools/synth.tcl: every register keeps its name and its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$sources

read_sdc $constraints

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Least area, since the count sizes spare groups.
synthesize -effort high -goal area
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 5 > $out_dir/synth_paths.rpt
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $netlist
