# ============================================================================
# yice_top.shift.sdc  --  top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

# The bypass mux feeds clk_ref to the core root, so no clock is created on
# the PLL output in this mode.
create_clock -name clk_ref -period $shift_period [get_ports clk_ref]
create_clock -name clk_fft -period $shift_period [get_ports clk_fft]

create_generated_clock -name clk_core_out -master_clock clk_ref \
    -source [get_ports clk_ref] -divide_by 1 [get_ports clk_core_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode selects clk_ref at the bypass mux, opens the root gates by their
# test enable and shifts every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# North interface on clk_core_out
# ----------------------------------------------------------------------------
set north_inputs [get_ports {dec*_valid dec*_data[*] dec*_sym[*] dec*_last}]
set north_outputs [get_ports {dec*_ready llr*_valid llr*_data[*]}]

set_input_delay -clock clk_core_out -max 4000 $north_inputs
set_input_delay -clock clk_core_out -min 0 $north_inputs
set_output_delay -clock clk_core_out -max 4500 $north_outputs
set_output_delay -clock clk_core_out -min 0 $north_outputs

# ----------------------------------------------------------------------------
# South interface on clk_fft
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set stream [at_mean_arrival clk_fft]

set fft_inputs [get_ports {fft_valid fft_data[*] fft_tag[*]}]

set_input_delay {*}$stream -max 5000 $fft_inputs
set_input_delay {*}$stream -min 0 $fft_inputs
set_output_delay {*}$stream -max 4500 [get_ports fft_ready]
set_output_delay {*}$stream -min 0 [get_ports fft_ready]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Every chain but the FFT chain (scan_in[18]) shifts on clk_ref.
set ref_scan_in {}
set ref_scan_out {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 19} {
    lappend ref_scan_in [get_ports "scan_in\[$bit\]"]
    lappend ref_scan_out [get_ports "scan_out\[$bit\]"]
}
set ref_clock [at_mean_arrival clk_ref]

set_input_delay {*}$ref_clock -max 4000 $ref_scan_in
set_input_delay {*}$ref_clock -min 0 $ref_scan_in
set_output_delay {*}$ref_clock -max 4500 $ref_scan_out
set_output_delay {*}$ref_clock -min 0 $ref_scan_out
set_input_delay {*}$stream -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$stream -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$stream -max 4500 [get_ports {scan_out[18]}]
set_output_delay {*}$stream -min 0 [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay -clock clk_ref 0 [get_ports rst_n]
set_input_delay -clock clk_fft 0 [get_ports rst_fft_n]

# Asynchronous assertion, so only the longest delay is bounded.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n rst_fft_n}]
# Asynchronous assertion, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n rst_fft_n}]

# ----------------------------------------------------------------------------
# PLL lock
# ----------------------------------------------------------------------------
# lock has no arc and is synchronized to clk_ref, so it is bounded to one
# shift period from the PLL pin.
set_max_delay $shift_period -from [get_pins u_pll/lock]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The core runs on clk_ref here, so the FIFO crossings lie between clk_fft
# and clk_ref, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_fft] -to [get_clocks clk_ref]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ref] -to [get_clocks clk_fft]
# Gray pointers and synchronized resets between FIFO sides carry no hold relation.
set_false_path -hold -from [get_clocks clk_fft] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_fft]
