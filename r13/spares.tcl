# ============================================================================
# spares.tcl  --  spare groups placed into a routed level
# ============================================================================

source flow/setup.tcl
source r13/settings.tcl
source r13/clock_leaf.tcl

read_db $build/6_start.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Filler out, every cell locked
# ----------------------------------------------------------------------------
remove_fillers

set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set points {}

if {$level eq "yice_chan"} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            dict lappend rows $y0 [list $x0 $x1 $y1]
        }
    }
    if {[dict size $rows] != 2} {
        error "spares: expected two SRAM rows, found [dict size $rows]"
    }

    # SRAM channels
    set bottoms [lsort -real [dict keys $rows]]
    foreach y0 $bottoms {
        set row [lsort -real -index 0 [dict get $rows $y0]]
        set y1 [lindex $row 0 2]
        set edges [list $core_x0]
        foreach macro $row {
            lappend edges [lindex $macro 0] [lindex $macro 1]
        }
        lappend edges $core_x1
        foreach {west east} $edges {
            if {$east - $west < 1.0} {
                continue
            }
            for {set k 0} {$k < $channel_groups} {incr k} {
                set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $channel_groups}]
                lappend points [list channel [expr {($west + $east) / 2.0}] $y]
            }
        }
    }

    # Datapath band
    set band_y0 [lindex [dict get $rows [lindex $bottoms 0]] 0 2]
    set band_y1 [lindex $bottoms end]
    for {set j 0} {$j < $band_rows} {incr j} {
        for {set i 0} {$i < $band_columns} {incr i} {
            lappend points [list band \
                [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $band_columns}] \
                [expr {$band_y0 + ($j + 0.5) * ($band_y1 - $band_y0) / $band_rows}]]
        }
    }
} else {
    # Spine between the partitions, and the PLL keep-out
    set spine_x0 $core_x0
    set spine_x1 $core_x1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "yice_chan"} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$x1 < ($core_x0 + $core_x1) / 2.0} {
                set spine_x0 [expr {max($spine_x0, $x1)}]
            } else {
                set spine_x1 [expr {min($spine_x1, $x0)}]
            }
        }
    }
    set keepout ""
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
        if {$x0 > $spine_x0 && $x1 < $spine_x1} {
            set keepout [list $x0 $y0 $x1 $y1]
        }
    }
    if {$keepout eq ""} {
        error "spares: no PLL keep-out found in the spine"
    }
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    set spine_axis [expr {($spine_x0 + $spine_x1) / 2.0}]

    # Spine, north and south of the keep-out
    foreach {y0 y1} [list $core_y0 $keep_y0 $keep_y1 $core_y1] {
        set count [expr {int(ceil(($y1 - $y0) / $spine_pitch))}]
        for {set k 0} {$k < $count} {incr k} {
            lappend points [list spine $spine_axis [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}]]
        }
    }

    # Strips beside the keep-out
    foreach {x0 x1} [list $spine_x0 $keep_x0 $keep_x1 $spine_x1] {
        for {set k 0} {$k < $pll_side_groups} {incr k} {
            lappend points [list pll [expr {($x0 + $x1) / 2.0}] \
                [expr {$keep_y0 + ($k + 0.5) * ($keep_y1 - $keep_y0) / $pll_side_groups}]]
        }
    }

    # Decision ports: beside the centre of each port's registers on the
    # ungated core clock leaf
    set port_sums [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^g_spine\\\[(\d+)\\\]\.u_port\.} [$inst getName] -> port]
                && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![clock_gated [$inst findITerm CLK]]} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            dict lappend port_sums $port [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    if {[dict size $port_sums] != 4} {
        error "spares: ungated port registers found for [dict size $port_sums] ports, expected 4"
    }
    foreach port [lsort -integer [dict keys $port_sums]] {
        set centres [dict get $port_sums $port]
        set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
        puts [format "spares: port %d, %d ungated-leaf registers around (%.1f, %.1f)" $port [llength $centres] $x $y]
        for {set k 0} {$k < $port_groups} {incr k} {
            set offset [expr {($k - ($port_groups - 1) / 2.0) * 4.0}]
            lappend points [list port$port $x [expr {$y + $offset}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group's cells start on its grid point. The placer then puts each on the
# nearest free sites, with every cell of the 1.2 layout locked.
set regions [$block getRegions]
set spares {}
set index 0
foreach point $points {
    lassign $point area x y
    set group [format "%sg%02d" $spare_prefix $index]
    incr index
    set low [odb::dbNet_create $block ${group}_low]
    set cells [list [list tie $spare_tie]]
    foreach {kind master count} $spare_kinds {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $kind$k $master]
        }
    }
    foreach cell $cells {
        lassign $cell kind master
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group}_$kind]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT" || ($kind eq "tie" && [$mterm getIoType] eq "OUTPUT")} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        foreach region $regions {
            foreach box [$region getBoundaries] {
                if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
                        && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                    $region addInst $inst
                }
            }
        }
        lappend spares $inst
    }
    puts [format "spares: %s, %s, at (%.2f, %.2f)" $group $area $x $y]
}
puts "spares: [llength $points] groups, [llength $spares] cells"

detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Tie nets routed
# ----------------------------------------------------------------------------
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/6_spares_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/6_spares_antenna.rpt]
set violations 0
if {[file exists $build/6_spares_drc.rpt]} {
    set report [open $build/6_spares_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "spares: router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
    error "spares: the routed level has $violations router and $antennas antenna violations"
}

save_stage 6_route
