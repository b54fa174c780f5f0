# ============================================================================
# top_pdn.tcl  --  top power grid on M7 to M9 and the PLL supply
# ============================================================================

source flow/setup.tcl
open_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The PLL has its own supply, VDDPLL, fed from bumps of its own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# ----------------------------------------------------------------------------
# PLL supply straps
# ----------------------------------------------------------------------------
# One thin M8 strap of each net runs along the PLL's supply pins, which lie
# 1 um deep on its south edge, and one M9 strap of VDDPLL takes it to its bumps.
set pll [$block findInst u_pll]
lassign [$pll getLocation] pll_x pll_y
set pll_x [expr {$pll_x / double($dbu)}]
set pll_y [expr {$pll_y / double($dbu)}]
set pll_strap 0.3
set pll_gap 0.2
set pll_strap_y [expr {$pll_y + 0.1 - $core_bottom}]
set vddpll_pin_x [expr {$pll_x + 4.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails in the spine and the channels, M7 straps over the partitions' M6
# supply pins, and M8 and M9 to the bumps on M9.
set bump_pitch 50.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] \
    -pitch $bump_pitch -offset 12.5 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# PLL supply grid
# ----------------------------------------------------------------------------
define_pdn_grid -name pll_supply -voltage_domains CORE
add_pdn_stripe -grid pll_supply -layer M8 -width $pll_strap -spacing $pll_gap -pitch 10.0 \
    -offset $pll_strap_y -number_of_straps 1 -nets {VDDPLL VSS} -starts_with POWER
add_pdn_stripe -grid pll_supply -layer M9 -width 1.6 -pitch 10.0 \
    -offset [expr {$vddpll_pin_x - $core_left}] -number_of_straps 1 -nets {VDDPLL}
add_pdn_connect -grid pll_supply -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The top's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells yice_chan
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# PLL grid
# ----------------------------------------------------------------------------
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$}
add_pdn_connect -grid pll -layers {M5 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
