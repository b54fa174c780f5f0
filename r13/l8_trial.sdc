# ============================================================================
# l8_trial.sdc  --  the L8 hold-off module alone, on the core clock
# ============================================================================
# The core clock of constraints/yice_top.func.sdc on the module's clock port.
# Inputs come from port registers, the spine and the port's acceptance
# logic, and are taken to arrive at half of the period. The output is the D
# pin of the port's ready register, so it leaves a setup time alone.

set core_period 976.5625

create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay [expr {$core_period / 2}] -clock clk_core $inputs
set_output_delay 50 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]
