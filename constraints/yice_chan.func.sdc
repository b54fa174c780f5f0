# ============================================================================
# yice_chan.func.sdc  --  channel partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period 976.5625

create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driver, which the abstract would
# otherwise count into every arc of the partition.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Spine interface on clk_core
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk_core]

set input_budget  390
set output_budget 390

set spine_inputs [get_ports {rst_n smp_* dec_* cfg_* scan_in[*]}]
set spine_outputs [get_ports {llr_* credit busy scan_out[*]}]

set_input_delay {*}$spine -max $input_budget $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max $output_budget $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is held low, so no chain shifts and scan_in is never sampled. The
# setup check of the scan ports is waived in this mode and their hold check kept.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
