# ============================================================================
# check_floorplan.tcl  --  placed design against the floorplan targets
# ============================================================================
# Run in the layout tool with FLOW_LEVEL and FLOW_DIR set, as make does.
# FLOW_CHECK_DB names another database to check in place of the placed one.

source flow/setup.tcl
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/4_place.odb"}]
open_stage $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc on_grid {value pitch} {
    set steps [expr {$value / $pitch}]
    expr {abs($steps - round($steps)) < 1e-6}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc instances_of {master} {
    lmap inst [$::block getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }
}

# Pins and ports that a net reaches through buffers and inverters, which
# timing repair puts on chain nets in pairs
proc reach {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc reaches {net object} {
    expr {[lsearch -exact [reach $net] $object] >= 0}
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [expr {$level eq "yice_chan" ? "M6" : "M7"}]
expect {[lindex [split $signal_layers -] 1] eq $top_layer} "signal layers $signal_layers end on $top_layer"
set highest 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
expect {"M$highest" <= $top_layer} "signal pins on M$highest at most"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect {$unplaced == 0} "all instances placed ($unplaced unplaced)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN to its scan_out
# port. No chain mixes clocks and no chain ends on a synchronizer stage.
# Reset synchronizers keep their asynchronous flops, which have no scan twin.
set chain_ports [expr {$level eq "yice_chan" ? {0 1 2 3} : {16 17 18 19}}]
set on_chain {}
foreach port $chain_ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
        set next ""
        foreach object [reach $net] {
            if {[string match *ITerm* $object] && [[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        dict set on_chain [$next getName] $port
        set clock_pin [get_pins -of_objects [get_cells [$next getName]] -filter "name == CLK"]
        foreach clock [get_property $clock_pin clocks] {
            dict set clocks [get_name $clock] 1
        }
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    set ends [expr {$net ne "NULL" && [reaches $net [$block findBTerm "scan_out\[$port\]"]]}]
    expect {$length > 0 && $ends} "chain $port runs from scan_in\[$port\] to scan_out\[$port\] through $length flip-flops"
    expect {[dict size $clocks] == 1} "chain $port on one clock ([dict keys $clocks])"
    expect {![string match *sync* $last]} "chain $port does not end on a synchronizer ($last)"
}
set scan_flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]

# Spare flip-flops stay off the chains until a fix takes them into use. Those
# off the chains are counted apart and held to the spare census, or to none
# without one. Those that a fix has stitched in count as registers, and their
# number is held to the census too.
set spare_all [lsearch -all -inline -glob $scan_flops spare_*]
set spare_used [lmap name $spare_all {expr {[dict exists $on_chain $name] ? $name : [continue]}}]
set spare_flops [lmap name $spare_all {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
set scan_flops [concat [lsearch -all -inline -not -glob $scan_flops spare_*] $spare_used]
set census_flops 0
set census_used 0
if {[info exists ::env(SPARE_CENSUS)]} {
    set census_flops ""
    set file [open $::env(SPARE_CENSUS)]
    foreach line [split [read $file] \n] {
        regexp {^spare flops ([0-9]+)$} $line -> census_flops
        regexp {^spare flops used ([0-9]+)$} $line -> census_used
    }
    close $file
}
expect {$census_flops ne "" && [llength $spare_flops] == $census_flops} \
    "[llength $spare_flops] spare flip-flops off the chains, [expr {$census_flops eq "" ? "no count" : $census_flops}] in the census"
expect {[llength $spare_used] == $census_used} \
    "[llength $spare_used] spare flip-flops in use on the chains, $census_used in the census"

set loose [llength [lmap name $scan_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]]
expect {$loose == 0 && [llength $scan_flops] > 0} "every one of [llength $scan_flops] scan flip-flops on a chain ($loose loose)"
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]] || [string match DFFL* [[$inst getMaster] getName]]} {
        incr plain
    }
}
expect {$plain == 0} "no plain flip-flop left beside the reset synchronizers ($plain)"

# scan_en reaches its SE pins through a buffer tree.
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
expect {$widest <= 64} "scan_en buffer tree, at most 64 loads a net ($widest)"

if {$level eq "yice_chan"} {
    # ------------------------------------------------------------------------
    # Partition outline and utilization
    # ------------------------------------------------------------------------
    expect {abs($die_x1 - $die_x0 - $partition_width) < 0.001 && abs($die_y1 - $die_y0 - $partition_height) < 0.001} \
        [format "outline %.3f x %.3f um, planned %.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
            $partition_width $partition_height]
    expect {[on_grid $partition_width 0.432] && [on_grid $partition_height 2.16]} \
        "width on 0.432 um (sites, M5) and height on 2.16 um (rows, M4)"
    expect {$core_x0 == $die_x0 && $core_y0 == $die_y0 && $core_x1 == $die_x1 && $core_y1 == $die_y1} "core fills the outline"

    # Fill and decap cells do not count.
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        if {[$master isBlock] || [$master isCore] || [$master isEndCap]} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    expect {abs($utilization - 52.0) <= 1.0} [format "utilization %.2f%% within 1 point of 52%%" $utilization]

    # ------------------------------------------------------------------------
    # SRAM rows
    # ------------------------------------------------------------------------
    set srams [instances_of fakeram_256x128]
    expect {[llength $srams] == 12} "12 SRAMs ([llength $srams])"
    set rows {}
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend rows [format %.3f $y0] [list $x0 $x1 [$inst getOrient] [$inst getName]]
    }
    expect {[dict size $rows] == 2} "SRAMs in two rows"
    foreach {y row} $rows {
        set row [lsort -real -index 0 $row]
        set orients [lmap entry $row {lindex $entry 2}]
        expect {$orients eq {R0 MY R0 MY R0 MY}} "row at $y um in back-to-back pairs R0 MY ($orients)"
        set channels [list [expr {[lindex $row 0 0] - $core_x0}]]
        foreach {west east} [lrange $row 1 end-1] {
            lappend channels [expr {[lindex $east 0] - [lindex $west 1]}]
        }
        lappend channels [expr {$core_x1 - [lindex $row end 1]}]
        set narrowest [tcl::mathfunc::min {*}$channels]
        expect {$narrowest >= 15.0} [format "row at %s um: logic channels of %.1f um at least" $y $narrowest]
        set outer [list [lindex $row 0 3] [lindex $row end 3]]
        expect {[string match *symbuf* [lindex $outer 0]] && [string match *symbuf* [lindex $outer 1]]} "row at $y um: symbol buffers at the outer positions"
    }
    set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
    set bottoms [lsort -real [dict keys $rows]]
    set band_bottom [expr {[lindex $bottoms 0] + $sram_height}]
    set band_top [lindex $bottoms end]
    set band [expr {$band_top - $band_bottom}]
    set planned [expr {$partition_height - 2 * $sram_height}]
    expect {abs([lindex $bottoms 0] - $core_y0) < 0.001 && abs($band - $planned) < 0.001} \
        [format "SRAM rows on the north and south edges, datapath band of %.2f um between them" $band]

    # ------------------------------------------------------------------------
    # Pins on the spine edge at the band's height
    # ------------------------------------------------------------------------
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
            if {abs($x1 - $die_x1) > 0.01 || $y0 < $band_bottom || $y1 > $band_top} {
                lappend misplaced [$bterm getName]
            }
        }
    }
    expect {[llength $misplaced] == 0} "signal pins on the east edge within the band ([lrange $misplaced 0 4])"
} else {
    # ------------------------------------------------------------------------
    # Top outline and partitions
    # ------------------------------------------------------------------------
    set width [expr {2 * $partition_width + $spine_width}]
    set height [expr {2 * ($partition_height + $top_edge) + $partition_channel}]
    expect {abs($die_x1 - $die_x0 - $width) < 0.001 && abs($die_y1 - $die_y0 - $height) < 0.001} \
        [format "outline %.3f x %.3f um, planned %.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
            $width $height]
    set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
    expect {$aspect >= 1.15 && $aspect <= 1.25} [format "aspect ratio %.3f, taller than wide and about 1.2" $aspect]
    set partitions [instances_of yice_chan]
    expect {[llength $partitions] == 4} "four partitions"
    set west {}
    set east {}
    foreach inst $partitions {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        expect {abs($x1 - $x0 - $partition_width) < 0.001 && abs($y1 - $y0 - $partition_height) < 0.001} \
            [format "[$inst getName] %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        if {$x0 - $core_x0 < 1.0} {
            lappend west [list $y0 $y1 [$inst getOrient]]
        } elseif {$core_x1 - $x1 < 1.0} {
            lappend east [list $y0 $y1 [$inst getOrient]]
        }
    }
    expect {[llength $west] == 2 && [llength $east] == 2} "partitions in the corners"
    foreach side {west east} orient {R0 MY} {
        set pair [lsort -real -index 0 [set $side]]
        expect {[lindex $pair 0 2] eq $orient && [lindex $pair 1 2] eq $orient} "$side partitions $orient"
        set channel [expr {[lindex $pair 1 0] - [lindex $pair 0 1]}]
        expect {$channel <= $partition_channel + 0.001} [format "$side channel %.3f um, at most %.1f" $channel $partition_channel]
        lappend channel_centres [expr {([lindex $pair 1 0] + [lindex $pair 0 1]) / 2.0}]
    }

    # ------------------------------------------------------------------------
    # PLL and its keep-out
    # ------------------------------------------------------------------------
    set spine_west [expr {$core_x0 + $partition_width}]
    set spine_east [expr {$core_x1 - $partition_width}]
    expect {abs($spine_east - $spine_west - $spine_width) < 0.001} [format "spine %.3f um wide" [expr {$spine_east - $spine_west}]]
    set pll [$block findInst u_pll]
    lassign [box_um [$pll getBBox]] px0 py0 px1 py1
    set centre [expr {($px0 + $px1) / 2.0}]
    expect {abs($centre - ($spine_west + $spine_east) / 2.0) <= 0.5} [format "PLL at the spine's centre (x %.2f)" $centre]
    set channel_centre [lindex $channel_centres 0]
    expect {abs(($py0 + $py1) / 2.0 - $channel_centre) <= 0.5} \
        [format "PLL between the partition pairs (y %.3f, channel centre %.3f)" [expr {($py0 + $py1) / 2.0}] $channel_centre]
    expect {[$pll getOrient] eq "R0"} "PLL R0, pins to the south"
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $px0 - 5.0 && $x0 < $px1 + 5.0 && $y1 > $py0 - 5.0 && $y0 < $py1 + 5.0} {
            incr intruders
        }
    }
    expect {$intruders == 0} "no cell within 5 um of the PLL ($intruders)"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
        if {$x0 <= $px0 + 0.01 && $x1 >= $px1 - 0.01 && $y1 >= $py1 - 0.01 && abs($y0 - ($py0 + 2.0)) < 0.01} {
            lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    expect {[lsort $blocked] eq {M1 M2 M3 M4 M5 M6 M7}} "routing blocked on M1 to M7 over the PLL, 1 um short of its pins ([lsort $blocked])"

    # ------------------------------------------------------------------------
    # Ports on the north and south edges within the spine
    # ------------------------------------------------------------------------
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set north [expr {[string match dec* $name] || [string match llr* $name] || $name eq "clk_core_out"}]
        foreach bpin [$bterm getBPins] {
            lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
            set edge_ok [expr {$north ? abs($y1 - $die_y1) < 0.01 : abs($y0 - $die_y0) < 0.01}]
            if {!$edge_ok || $x0 < $spine_west || $x1 > $spine_east} {
                lappend misplaced $name
            }
        }
    }
    expect {[llength $misplaced] == 0} "ports on their edge within the spine ([lrange $misplaced 0 4])"

    # ------------------------------------------------------------------------
    # Partition chains
    # ------------------------------------------------------------------------
    set joined 0
    foreach name [lsort [lmap inst $partitions {$inst getName}]] index {0 1 2 3} {
        set inst [$block findInst $name]
        for {set bit 0} {$bit < 4} {incr bit} {
            set port [expr {4 * $index + $bit}]
            set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
            set out_net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            if {$in_net ne "NULL" && $out_net ne "NULL"
                && [reaches $in_net [$inst findITerm "scan_in\[$bit\]"]]
                && [reaches $out_net [$block findBTerm "scan_out\[$port\]"]]} {
                incr joined
            }
        }
    }
    expect {$joined == 16} "partition chains on scan ports 0 to 15 ($joined of 16)"
}

puts "floorplan check: $failures failed"
if {$failures} {
    exit 1
}
