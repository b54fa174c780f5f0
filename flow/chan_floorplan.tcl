# ============================================================================
# chan_floorplan.tcl  --  partition outline, SRAMs, pins and taps
# ============================================================================

source flow/setup.tcl
open_stage ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $partition_width $partition_height] \
    -core_area [list 0 0 $partition_width $partition_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Six columns in back-to-back pairs: R0 puts the pins on the west edge and MY
# on the east edge, so each pair faces two of the four logic channels.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 12} {
    error "expected 12 SRAMs, found [llength $srams]"
}

set symbol_buffers {}
set tables {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    if {[string match *symbuf* [$inst getName]]} {
        lappend symbol_buffers $inst
    } else {
        lappend tables $inst
    }
}
if {[llength $symbol_buffers] != 4} {
    error "expected 4 symbol buffer SRAMs, found [llength $symbol_buffers]"
}

set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($core_right - 6 * $sram_width) / 4.0}]

# Symbol buffers take the outer columns, the tables the four inner ones.
set rows [list 0.0 [expr {floor(($core_top - $sram_height) / 0.048 + 1e-6) * 0.048}]]
set slots {}
foreach y $rows {
    foreach column {0 5 1 2 3 4} {
        lappend slots [list $column $y]
    }
}
set order [list {*}[lrange $symbol_buffers 0 1] {*}[lrange $tables 0 3] \
                {*}[lrange $symbol_buffers 2 3] {*}[lrange $tables 4 7]]

foreach inst $order slot $slots {
    lassign $slot column y
    set pair [expr {$column / 2}]
    set pair_x [expr {round(($channel * ($pair + 1) + 2 * $sram_width * $pair) / 0.054) * 0.054}]
    set x [expr {$pair_x + $sram_width * ($column % 2)}]
    set orientation [expr {$column % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set halo 1.0
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin faces the spine on the east edge, within the datapath band. The
# pins stay off M6, where the supply straps run out to the edge.
set band_bottom [expr {[lindex $rows 0] + $sram_height}]
set band_top [lindex $rows 1]
set pin_bottom [expr {$band_bottom + 4.0}]
set pin_top [expr {$band_top - 4.0}]

set_io_pin_constraint -pin_names [get_ports *] -region right:$pin_bottom-$pin_top
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

save_stage 2_floorplan
