# ============================================================================
# chan_pdn.tcl  --  partition power grid on M1 to M6
# ============================================================================

source flow/setup.tcl
open_stage $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6
# straps, where the top's M7 straps land. The M5 offset keeps the last pair
# of straps and their via stacks half a micron clear of the pins on the
# east edge, and every strap clear of the signal pin edges of the SRAM
# columns (see below).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.78
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run east to west on M4 under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------
# An M5 strap that covers the first 64 nm inside an SRAM's pin edge lands
# its M4 via within 40 nm of the SRAM's signal pins (M4.S.2). The column
# positions and the strap offset clear each other only as a pair, so the
# stage stops on such a strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set edge_band [expr {round(0.064 * $dbu)}]

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
                lappend straps $wire
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_left  [$box xMin]
        set band_right [expr {[$box xMin] + $edge_band}]
    } else {
        set band_left  [expr {[$box xMax] - $edge_band}]
        set band_right [$box xMax]
    }
    foreach strap $straps {
        if {[$strap xMin] < $band_right && [$strap xMax] > $band_left
                && [$strap yMin] < [$box yMax] && [$strap yMax] > [$box yMin]} {
            error [format "M5 strap at x %.3f crosses the pin edge of %s" \
                [expr {[$strap xMin] / double($dbu)}] [$inst getName]]
        }
    }
}

save_stage 3_pdn
