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

# A gate's registers sit close together, so its tree takes larger leaves and
# fewer levels, which keeps the gated registers near the others' latency.
set gate_leaf_size 48
set gate_leaf_span 80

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
# delay at SS (run 38). Each gate gets a tree of its own below it.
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

# Each gate stands at the centre of its registers, so that its own tree
# starts with short wires.
foreach pin $gate_pins {
    set gate [$pin getInst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
detailed_placement

set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
foreach pin $gate_pins {
    $pin connect $root_net
}
set gated_nets [lmap pin $gate_pins {[[[$pin getInst] findITerm GCLK] getNet] getName}]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $gate_leaf_size \
    -sink_clustering_max_diameter $gate_leaf_span -clk_nets $gated_nets

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# An SRAM's own buffer fed from the leaf's input net sat at the end of a
# long wire and clocked the SRAM about 45 ps after its registers at FF (1.1),
# so its 50 ps hold took 831 buffers. The buffer is fed higher up the tree,
# and only from a branch that no clock gate follows.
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
        if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]
                && [ungated $inst]} {
            lappend leaves $inst
            break
        }
    }
}
if {[llength $leaves] == 0} {
    error "no ungated register leaf for the SRAM clocks"
}

set index 0
foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $r12_sram_feed_levels} {incr level} {
        set driver [tree_driver $feed]
        if {$driver eq "" || [[$driver getMaster] getName] ni $tree_buffers} {
            break
        }
        set feed [[$driver findITerm A] getNet]
    }
    set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1.0 : -3.0}]
    set buffer [add_clock_buffer clkbuf_sram_$index $root_buffer $feed \
        [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    $pin connect [[$buffer findITerm Y] getNet]
    puts "cts: [[$pin getInst] getName] clocked from [$feed getName]"
    incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock gate taps
# ----------------------------------------------------------------------------
# Each gate takes its clock from the net of the register tree, on the way
# from the root to the ungated leaf nearest it, that brings its registers
# closest to the mean latency of the ungated registers at SS.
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

set target [mean_arrival [clock_sinks $root_net]]
puts [format "cts: ungated registers at %.1f ps" $target]
foreach pin $gate_pins {
    set gate [$pin getInst]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_leaf ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best_leaf eq "" || $distance < $best_distance} {
            set best_leaf $leaf
            set best_distance $distance
        }
    }
    set candidates {}
    set net [[$best_leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        lappend candidates $net
        set driver [tree_driver $net]
        if {$driver eq "" || [[$driver getMaster] getName] ni $tree_buffers} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set best_error -1
    foreach net $candidates {
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sinks] - $target)}]
        if {$best_error < 0 || $error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    $pin disconnect
    $pin connect $best
    puts [format "cts: %s on %s, %.1f ps from the ungated mean" [$gate getName] [$best getName] $best_error]
}
estimate_parasitics -placement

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
