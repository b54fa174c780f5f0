# ============================================================================
# chan_floorplan.tcl  --  release 1.2 partition outline, SRAMs, pins and taps
# ============================================================================
# As the partition floorplan of releases 1.0 and 1.1, but every pin takes its
# position, layer and shape from the release 1.1 abstract (R12_PIN_LEF), so
# that the top's kept routes meet the new partition where they met 1.1.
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
# Signal pins of the 1.1 abstract: name, layer and rectangles in microns
proc abstract_pins {file} {
    set pins [dict create]
    set handle [open $file]
    set name ""
    set use ""
    set layer ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set use ""
            set layer ""
        } elseif {$name ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
        } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$name ne "" && $use eq "SIGNAL" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            dict lappend pins $name [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^  END (\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        }
    }
    close $handle
    return $pins
}

set pin_lef $::env(R12_PIN_LEF)
set pins [abstract_pins $pin_lef]
set tech [[ord::get_db] getTech]
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins $name]} {
        error "port $name has no pin in $pin_lef"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $pins $name] {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    $bpin setPlacementStatus PLACED
    dict unset pins $name
    incr placed
}
if {[dict size $pins]} {
    error "pins of $pin_lef with no port: [dict keys $pins]"
}
puts "floorplan: $placed pins at their release 1.1 positions"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

save_stage 2_floorplan
