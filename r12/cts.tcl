# ============================================================================
# cts.tcl  --  release 1.2 partition tree, scan chains and repair
# ============================================================================

set repair_corners {ss ff}
source flow/setup.tcl
source r12/settings.tcl
source r12/hold.tcl
open_stage $build/4_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer  BUFx12_ASAP7_75t_L
set leaf_size    24
set leaf_span    40

# Copies of a clock gate, one for each square of its registers
set gate_cell      ICGx5_ASAP7_75t_L
set gate_square_um 30.0
set gate_fanout    24

proc add_clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend sram_pins $pin
    }
}

# The register tree is built without the clock gates, so that the gates
# add no level in front of the ungated registers: a tree built through them
# was 6 to 7 levels deep in place of 5 and put 30 to 40 ps on the insertion
# delay at SS (run 38).
set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        lappend gate_pins $pin
    }
}

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_size \
    -sink_clustering_max_diameter $leaf_span -balance_levels

set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ungated {inst} {
    while {$inst ne ""} {
        set master [[$inst getMaster] getName]
        if {$master ni $::tree_buffers} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]]} {
            return 1
        }
        set inst [tree_driver $input]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_buffers} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach sink [$output getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [ungated $inst]} {
            lappend leaves $inst
            break
        }
    }
}
if {[llength $leaves] == 0} {
    error "no register leaf in the clock tree"
}

proc nearest_leaf {x0 y0} {
    set best ""
    set best_distance 0
    foreach leaf $::leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clock gates at the leaves
# ----------------------------------------------------------------------------
# A gated bank spreads over the partition (a read slot feeds six SRAMs), so
# one gate with a tree of its own below it was 3 to 4 levels deep and clocked
# its bank up to 60 ps off the others at SS. Each gate is copied once for
# every square of its registers, and each copy takes the place of a leaf
# buffer, fed from the input of a leaf near it, so that a gated
# register is clocked as an ungated one is. A copy's test enable comes from
# the scan_en net of its first register, since the gate's own net would reach
# across the partition and repair skips it under case analysis (0.48 ns of
# slew at SS in run 53).
set gate_master [[ord::get_db] findMaster $gate_cell]
set gate_square [expr {round($gate_square_um * $dbu)}]
# Of the three leaf input nets nearest a copy, it takes the one that feeds
# the fewest copies so far: 121 copies on the nearest nets slowed some of them
# by 60 ps at SS (run 50).
set feeds [dict create]
proc gate_feed {x0 y0} {
    set ranked {}
    foreach leaf $::leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] [[$leaf findITerm A] getNet]]
    }
    set nets {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set net [lindex $entry 1]
        if {$net ni $nets} {
            lappend nets $net
        }
        if {[llength $nets] == 3} {
            break
        }
    }
    set best ""
    foreach net $nets {
        set count [expr {[dict exists $::feeds [$net getName]] ? [dict get $::feeds [$net getName]] : 0}]
        if {$best eq "" || $count < $best_count} {
            set best $net
            set best_count $count
        }
    }
    return $best
}

set copies 0
set gate_copies {}
foreach pin $gate_pins {
    set gate [$pin getInst]
    set gclk [[$gate findITerm GCLK] getNet]
    set squares [dict create]
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend squares "[expr {$x / $gate_square}],[expr {$y / $gate_square}]" [list $x $iterm]
        }
    }

    # A square of more than gate_fanout registers is cut into strips from
    # west to east; 48 on one copy gave a clock slew of 140 ps at TT (run 50).
    set groups {}
    dict for {square members} $squares {
        set members [lsort -integer -index 0 $members]
        set count [expr {int(ceil([llength $members] / double($gate_fanout)))}]
        set size [expr {int(ceil([llength $members] / double($count)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            lappend groups [lmap member [lrange $members $first [expr {$first + $size - 1}]] {lindex $member 1}]
        }
    }
    set index 0
    foreach sinks $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $sinks])}]
        set y [expr {round($sum_y / [llength $sinks])}]
        set name "[$gate getName]_leaf$index"
        set copy [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$copy findITerm SE] connect [[[[lindex $sinks 0] getInst] findITerm SE] getNet]
        set feed [gate_feed $x $y]
        [$copy findITerm CLK] connect $feed
        dict incr feeds [$feed getName]
        [$copy findITerm GCLK] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend gate_copies $copy
        incr index
        incr copies
    }
    puts "cts: [$gate getName] in $index copies"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gclk
}
puts "cts: $copies clock gates at the leaves"
detailed_placement

# ----------------------------------------------------------------------------
# Tree latency
# ----------------------------------------------------------------------------
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::tree_buffers} {
            lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root_sinks [clock_sinks $root_net]
set target [mean_arrival $root_sinks]
puts [format "cts: ungated registers at %.1f ps" $target]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# An SRAM's own buffer fed from the leaf's input net sat at the end of a
# long wire and clocked the SRAM about 45 ps after its registers at FF (1.1),
# so its 50 ps hold took 831 buffers. Each buffer takes the net, on the way
# from the nearest register leaf to the root, that clocks its SRAM closest to
# r12_sram_clock_lead ahead of the ungated registers at SS. Fed two levels up
# by distance alone, the SRAM clocks of run 45 spread over 56 ps. A feed high
# on the tree delays every register, and the insertion delay must stay within
# 10 ps of 1.1's, so the registers' shift weighs ten times the SRAM's error.
proc up_the_tree {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [tree_driver $net]
        if {$driver eq "" || [[$driver getMaster] getName] ni $::tree_buffers} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

set index 0
foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates [up_the_tree [[[nearest_leaf $pin_x $pin_y] findITerm A] getNet]]
    set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1.0 : -3.0}]
    set buffer [add_clock_buffer clkbuf_sram_$index $root_buffer [lindex $candidates 0] \
        [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    $pin connect [[$buffer findITerm Y] getNet]
    set clock_pin [get_pins "[[$pin getInst] getName]/clk"]
    set input [$buffer findITerm A]
    set best ""
    set best_error -1
    foreach net $candidates {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set ungated_mean [mean_arrival $root_sinks]
        set arrival [get_property $clock_pin arrival_max_rise]
        set error [expr {abs($arrival - $ungated_mean + $r12_sram_clock_lead) + 10.0 * abs($ungated_mean - $target)}]
        if {$best_error < 0 || $error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    $input disconnect
    $input connect $best
    puts [format "cts: %s clocked from %s, %.1f ps off" [[$pin getInst] getName] [$best getName] $best_error]
    incr index
}
detailed_placement

puts [format "cts: ungated registers at %.1f ps with the SRAMs clocked" [mean_arrival $root_sinks]]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source r12/scan_leaf.tcl

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement

repair_clock_nets
estimate_parasitics -placement

# The gate copies' enable and scan_en nets now reach across the partition
# (0.71 ns of slew at an SE pin at SS in run 50).
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_hold_by_class $r12_hold_register_tree $r12_hold_sram_tree
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/5_cts_clock.rpt
report_clock_skew -digits 1 >> $build/5_cts_clock.rpt
report_clock_skew -hold -digits 1 >> $build/5_cts_clock.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $build/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $build/5_cts_hold.rpt
report_worst_slack -max -digits 1 > $build/5_cts_summary.rpt
report_tns -digits 1 >> $build/5_cts_summary.rpt
report_worst_slack -min -digits 1 >> $build/5_cts_summary.rpt
report_design_area >> $build/5_cts_summary.rpt

save_stage 5_cts
