# ============================================================================
# top_pdn.tcl  --  top power grid on M7 to M9 and the PLL supply
# ============================================================================

source flow/setup.tcl
open_stage $build/2_floorplan.odb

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
# Core grid
# ----------------------------------------------------------------------------
# Rails in the spine and the channels, M7 straps over the partitions' M6
# supply pins, and M8 and M9 to the bumps on M9. Each bump column gets
# three M9 straps 4 um apart under its pad, and the rail whose columns stop
# 30 um short of a die edge gets one more strap there, because the 0.4 ohm
# per square of M9 dominates the drop.
set block      [ord::get_db_block]
set core_right [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron])}]
set bump_pitch 50.0
set m9_width   1.6
set m9_gap     [expr {$bump_pitch / 2 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
foreach offset {8.5 12.5 16.5} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap \
        -pitch $bump_pitch -offset $offset -nets {VDD VSS}
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset 3.0 \
    -number_of_straps 1 -nets {VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset [expr {$core_right - 1.8}] \
    -number_of_straps 1 -nets {VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The top's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells yice_chan
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# PLL grid
# ----------------------------------------------------------------------------
# The PLL's supply bars lie on M8 across its body. Four M9 straps of each
# net over the body feed them, VDDPLL from the PLL's own bump and VSS from
# a ground bump beside it, so no top wire lies on M1 to M7 inside the
# outline and no bar carries its current further than 4 um.
set pll_strap 1.6
set pll_gap   2.15
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$}
add_pdn_stripe -grid pll -layer M9 -width $pll_strap -spacing $pll_gap \
    -pitch [expr {2 * ($pll_strap + $pll_gap)}] -offset 1.0 -starts_with POWER \
    -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The VDDPLL straps join nothing but the PLL's own bar, which the trim step
# would take for stubs, so the grid is left untrimmed.
pdngen -skip_trim

# ----------------------------------------------------------------------------
# VDDPLL bump pin
# ----------------------------------------------------------------------------
# The PLL's bump lands on its M9 straps, which become the net's port.
set vddpll [$block findNet VDDPLL]
set port [$block findBTerm VDDPLL]
if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $vddpll VDDPLL]
}
$port setSigType POWER
$port setIoType INOUT
foreach wire [$vddpll getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDPLL

save_stage 3_pdn
