# ============================================================================
# top_floorplan.tcl  --  top outline, partitions, PLL, pins and taps
# ============================================================================

source flow/setup.tcl
open_stage ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The rows start about 2 um inside the south edge, on the row pitch.
set row     0.27
set margin  [expr {floor($top_edge / $row) * $row}]
set width   [expr {2 * $partition_width + $spine_width}]
set height  [expr {2 * ($partition_height + $top_edge) + $partition_channel}]
set core_height [expr {ceil((2 * $partition_height + $partition_channel) / $row) * $row}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $margin $width [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Channels 0 and 1 (port 0) lie west and channels 2 and 3 (port 1) east, the
# even channel to the north. Western copies are R0 and eastern ones MY, so
# every copy has its pins on the spine.
set partitions [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "yice_chan" ? [$inst getName] : [continue]}
}]]
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# The partitions' pins lie on their own M4 tracks, so each copy's origin
# sits on the M4 pitch. The partition height and the channel are whole
# pitches, so the channel stays exactly as wide as planned.
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set south_y [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]
set north_y [expr {floor(($south_y + $part_height + $partition_channel) / $pin_pitch + 1e-6) * $pin_pitch}]
set east_x [expr {$core_right - $part_width}]
set corners [list \
    [list 0.0 $north_y R0] \
    [list 0.0 $south_y R0] \
    [list $east_x $north_y MY] \
    [list $east_x $south_y MY]]

foreach name $partitions corner $corners {
    lassign $corner x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------
# Centre of the spine, pins to the south. The x origin sits on the 0.048 um
# M5 track pitch so that the PLL pins lie on tracks.
set pll [$block findInst u_pll]
set pll_width [expr {[[$pll getMaster] getWidth] / double($dbu)}]
set pll_height [expr {[[$pll getMaster] getHeight] / double($dbu)}]
set pll_x [expr {round(($core_right - $pll_width) / 2.0 / 0.048) * 0.048}]
set pll_y [expr {round(($south_y + $part_height + $partition_channel / 2.0 - $pll_height / 2.0) / 0.054) * 0.054}]

place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# No cell within 5 um of the PLL. The instance halo cuts the rows there, and
# a blockage keeps the placer out.
set halo 5.0
set halo_dbu [expr {round($halo * $dbu)}]
odb::dbBox_create $pll $halo_dbu $halo_dbu $halo_dbu $halo_dbu

# No top wire on M1 to M7 over the body. The blockage stops 1 um short of the
# pins, which reach 1 um into the south edge, so that they can be reached.
set pin_depth 1.0
set blocked_bottom [expr {$pll_y + $pin_depth + 1.0}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($pll_x * $dbu)}] [expr {round($blocked_bottom * $dbu)}] \
        [expr {round(($pll_x + $pll_width) * $dbu)}] [expr {round(($pll_y + $pll_height) * $dbu)}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0
create_blockage -region [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
    [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Decoder ports and the forwarded clock on the north edge, the stream,
# reference, reset and scan ports on the south edge, both within the spine.
set spine_west [expr {$part_width + 2.0}]
set spine_east [expr {$east_x - 2.0}]
set north_ports [get_ports {clk_core_out dec* llr*}]
set south_ports [get_ports {clk_fft clk_ref rst_n rst_fft_n test_mode scan_en scan_in* scan_out* fft_*}]

set_io_pin_constraint -pin_names $north_ports -region top:$spine_west-$spine_east
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_west-$spine_east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# North port registers
# ----------------------------------------------------------------------------
# The port registers of the four channels stand in a band along the north
# edge of the spine, where their ungated leaf and clk_core_out are.
set north_depth 24.0
set north_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set north_region [odb::dbRegion_create $block north_ports]
$north_region setRegionType INCLUSIVE
odb::dbBox_create $north_region \
    [expr {round($spine_west * $dbu)}] [expr {round(($north_top - $north_depth) * $dbu)}] \
    [expr {round($spine_east * $dbu)}] [expr {round($north_top * $dbu)}]
set north_registers 0
foreach inst [$block getInsts] {
    if {[string match *u_port.* [$inst getName]] && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        $north_region addInst $inst
        incr north_registers
    }
}
puts "floorplan: $north_registers north port registers in the north band"

save_stage 2_floorplan
