# ============================================================================
# cts.tcl  --  clock trees, timing repair and detailed placement
# ============================================================================

# Hold is repaired at the slow and the fast corner together.
set repair_corners {ss ff}
source flow/setup.tcl
open_stage $build/4_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires run on M5 and above, far below the platform's estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer  BUFx12_ASAP7_75t_L
set leaf_size    24
set leaf_span    40

# Buffer driving a new net from an existing one, placed at x y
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

if {$level eq "yice_chan"} {
    # ------------------------------------------------------------------------
    # SRAM clock pins
    # ------------------------------------------------------------------------
    # The tree builder would put the SRAMs on a macro tree of their own,
    # clocked far from the registers. Their pins leave the clock net for the
    # build and join the register tree after it.
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set pin [$inst findITerm clk]
            $pin disconnect
            lappend sram_pins $pin
        }
    }

    clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
        -sink_clustering_enable -sink_clustering_size $leaf_size \
        -sink_clustering_max_diameter $leaf_span -balance_levels

    # Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
    # the net that feeds the nearest register leaf, so that it is clocked
    # with the registers around it and not at the end of a long wire.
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
            if {[[$sink getMTerm] getName] eq "CLK"} {
                lappend leaves $inst
                break
            }
        }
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
        set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1.0 : -3.0}]
        set buffer [add_clock_buffer clkbuf_sram_$index $root_buffer \
            [[$best findITerm A] getNet] [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
        $pin connect [[$buffer findITerm Y] getNet]
        incr index
    }
    detailed_placement
    puts "cts: [llength $sram_pins] SRAM clock pins on the register tree"
} else {
    # ------------------------------------------------------------------------
    # Root cells beside the PLL
    # ------------------------------------------------------------------------
    # The bypass mux and the four root gates stand just south of the PLL's
    # keep-out, next to its clock pin.
    set pll [$block findInst u_pll]
    lassign [$pll getLocation] pll_x pll_y
    set clock_box [[$pll findITerm clk_out] getBBox]
    set clock_pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
    set root_y [expr {$pll_y / double($dbu) - 7.0}]
    set roots [list u_clk_mux.u_cell u_gate0.u_cell u_gate1.u_cell u_gate2.u_cell u_gate3.u_cell]
    foreach name $roots offset {0.0 -6.0 -3.0 3.0 6.0} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no root cell $name"
        }
        $inst setLocation [expr {round(($clock_pin_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------------------
    # North leaf
    # ------------------------------------------------------------------------
    # The north port registers and the clk_core_out port share one ungated
    # leaf at the north edge, so that the forwarded clock leaves the block
    # with the edge that those registers see.
    set core_clock [[$block findInst u_clk_mux.u_cell] findITerm Y]
    set core_net [$core_clock getNet]

    # The mux output net took the port's name in synthesis. It is renamed,
    # or the final netlist would join it to the port it no longer drives.
    $core_net rename clk_core_root
    set die [$block getDieArea]
    set north_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set north_y [expr {[$die yMax] / double($dbu) - 20.0}]
    set north [add_clock_buffer clk_north_leaf $root_buffer $core_net $north_x $north_y]
    set north_net [[$north findITerm Y] getNet]

    set moved 0
    foreach iterm [$core_net getITerms] {
        set inst [$iterm getInst]
        if {[string match *u_port.* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm disconnect
            $iterm connect $north_net
            incr moved
        }
    }
    # The port buffer of placement goes with the port's old net, since the
    # leaf itself now drives the port.
    set port [$block findBTerm clk_core_out]
    set port_net [$port getNet]
    $port disconnect
    if {$port_net ne $core_net} {
        foreach iterm [$port_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $port_net
    }
    $port connect $north_net
    puts "cts: $moved north port registers and clk_core_out on the north leaf"

    detailed_placement
    clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
        -sink_clustering_enable -sink_clustering_size $leaf_size \
        -sink_clustering_max_diameter $leaf_span -balance_levels

    # The tree builder takes no output port for a sink, so clk_core_out
    # moves to the leaf of the north registers nearest its pin, where it
    # sees the edge that they see.
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set north_sinks [lmap sink [[$output getNet] getITerms] {
            expr {[[$sink getMTerm] getName] eq "CLK" && [string match *u_port.* [[$sink getInst] getName]] ? $sink : [continue]}
        }]
        if {[llength $north_sinks] == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    $port disconnect
    $port connect [[$best findITerm Y] getNet]
    puts "cts: clk_core_out on the leaf of [$best getName]"
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again once it
# is built.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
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
