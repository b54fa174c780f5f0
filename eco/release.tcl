# ============================================================================
# release.tcl  --  release 1.1 ECO stage on a 1.0 final layout
# ============================================================================

set repair_corners {ss ff}
source flow/setup.tcl
open_stage $build/6_start.odb

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $repair_corners {
    read_spef -corner $corner $build/6_start.spef
}
set block [ord::get_db_block]
set edit_script $::env(ECO_EDIT)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# The 1.0 ECO stage in flow/ keeps like procedures of its own, since the
# scripts that rebuild release 1.0 stay as they were.
proc cell_state {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set cells_start [cell_state]
set nets_start  [net_pins]

# ----------------------------------------------------------------------------
# Filler out
# ----------------------------------------------------------------------------
# The 1.0 layout has filler on every free site. It goes back in at the final
# stage.
remove_fillers
set cells_unfilled [cell_state]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit procedures
# ----------------------------------------------------------------------------
# Cells and nets that the edit adds are listed for placement and for the
# record. Every name of the ECO starts with eco11_ but the new registers,
# which keep the names that synthesis gives them in release 1.1. A cell and
# a net never share a name, which netlist readers refuse.
set eco_cells {}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# A new cell whose output pin drives a new net of the given name
proc eco_cell {name master output net_name inputs} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell type $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    set net [eco_new_net $net_name]
    [$inst findITerm $output] connect $net
    foreach {pin input} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $input
    }
    lappend ::eco_cells $inst
    return $net
}

# A gate of the ASAP7 library named by its function and drive, RVT unless
# the edit sets eco_vt to L for a late path
set eco_vt R
proc eco_gate {name function inputs} {
    return [eco_cell eco11_$name ${function}_ASAP7_75t_$::eco_vt Y eco11_${name}_net $inputs]
}

# Exclusive-or from simple gates. The fast corner's second SIMPLE library
# has no timing arcs for the XOR and XNOR cells, so the edit uses none.
proc eco_xor {name a b} {
    set both   [eco_gate ${name}_both AND2x2 [list A $a B $b]]
    set either [eco_gate ${name}_none NOR2x1 [list A $a B $b]]
    return [eco_gate $name NOR2x1 [list A $both B $either]]
}

proc eco_xnor {name a b} {
    set both   [eco_gate ${name}_both AND2x2 [list A $a B $b]]
    set either [eco_gate ${name}_none NOR2x1 [list A $a B $b]]
    return [eco_gate $name OR2x2 [list A $both B $either]]
}

# A new register, a scan flip-flop like every register of the 1.0 layout. It
# takes the clock leaf and scan enable of a neighbour and is spliced into the
# neighbour's chain just ahead of it.
proc eco_register {name neighbour data} {
    if {[[$neighbour getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
        error "eco: [$neighbour getName] is not a scan flip-flop"
    }
    # The database keeps the brackets of flattened names escaped, as the
    # DEF and netlist writers expect.
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] \
        [string map {[ \\[ ] \\]} $name]]
    set output [eco_new_net eco11_[string map {. _ [ _ ] _ $ _} $name]_qn]
    [$inst findITerm CLK] connect [eco_pin_net $neighbour CLK]
    [$inst findITerm D] connect $data
    [$inst findITerm SE] connect [eco_pin_net $neighbour SE]
    [$inst findITerm SI] connect [eco_pin_net $neighbour SI]
    [$inst findITerm QN] connect $output
    eco_reconnect $neighbour SI $output
    lappend ::eco_cells $inst
    return $output
}

# Moves one input pin to another net
proc eco_reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
puts "eco: edit $edit_script"
source $edit_script

# New cells start at the mean position of the cells that they connect to,
# and the placer then legalizes them.
proc connected_origin {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    incr sum_x [$box xMin]
                    incr sum_y [$box yMin]
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed $cells_unfilled
set waiting $eco_cells
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set origin [connected_origin $inst $placed]
        if {$origin eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$origin
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $left] == [llength $waiting]} {
        error "eco: [llength $left] new cells connect to no placed cell"
    }
    set waiting $left
}

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------
# The SRAM view is typical only, so every SRAM input gets at least 5 ps of
# hold slack at FF, with 3 ps more for the change from this session to
# sign-off. A buffer ahead of the pin delays that pin alone.
set sram_hold_target 8.0
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
                && [$mterm getName] ne "clk"} {
            lappend sram_pins "[$inst getName]/[$mterm getName]"
        }
    }
}
set sram_fixes {}
if {[llength $sram_pins]} {
    for {set round 1} {$round <= 3} {incr round} {
        with_output_to_variable report {
            report_checks -path_delay min -scenes ff -to [get_pins $sram_pins] -slack_max $sram_hold_target \
                -group_path_count 10000 -endpoint_path_count 1 -format end -digits 2
        }
        set short {}
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
                lappend short $pin $slack
            }
        }
        puts "eco: SRAM hold round $round, [expr {[llength $short] / 2}] inputs under $sram_hold_target ps at FF"
        if {[llength $short] == 0} {
            break
        }
        foreach {pin slack} $short {
            set index [llength $sram_fixes]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
                -buffer_name eco11_sram_hold_$index -net_name eco11_sram_hold_$index
            lappend sram_fixes [list $pin $slack]
            set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
            set net [$iterm getNet]
            set buffer [[lindex [lmap driver [$net getITerms] {
                expr {[$driver isOutputSignal] ? $driver : [continue]}
            }] 0] getInst]
            $buffer rename eco11_sram_hold_$index
            $net rename eco11_sram_hold_${index}_net
            set box [$iterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margins are those of the 1.0 ECO stage. The repairs act on the ECO's
# own cells and on the nets that the edit changed: every other cell and net
# of the 1.0 layout is left as it is, locked in place.
set held_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_unfilled [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set held_nets {}
set nets_edited [net_pins]
dict for {name pins} $nets_start {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $nets_edited $name] && [dict get $nets_edited $name] eq $pins
            && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end -digits 1
repair_design
repair_timing -setup -setup_margin 5.0
repair_timing -hold -hold_margin 2.0
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}

# Cells that the repairs added take the ECO's prefix, so that the frozen
# check can name them apart from the 1.0 layout's own repair cells.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_unfilled $name] && ![string match eco11_* $name] && ![string match {*$*} $name]} {
        $inst rename eco11_$name
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The cells of the 1.0 layout stay locked, so that the placer moves only the
# new ones.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
set cells_end [cell_state]
dict for {name cell} $cells_end {
    lassign $cell master origin orient
    if {![dict exists $cells_start $name]} {
        lappend added [list $name $master $origin]
        continue
    }
    lassign [dict get $cells_start $name] old_master old_origin old_orient
    if {$master ne $old_master} {
        lappend resized [list $name $old_master $master]
    } elseif {$origin ne $old_origin || $orient ne $old_orient} {
        lappend moved [list $name $old_origin $origin]
    }
}
set removed {}
set fill_removed 0
dict for {name cell} $cells_start {
    if {![dict exists $cells_end $name]} {
        if {[string match FILLER_* $name]} {
            incr fill_removed
        } else {
            lappend removed [list $name [lindex $cell 0]]
        }
    }
}

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
set touched [dict create]
set nets_end [net_pins]
dict for {name pins} $nets_end {
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach entry [concat $added $resized $moved] {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted [lsort [dict keys $touched]]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/6_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/6_eco_antenna.rpt]
set violations 0
if {[file exists $build/6_eco_drc.rpt]} {
    set report [open $build/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}

save_stage 6_eco

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d filler cells removed, %d nets routed again" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] $fill_removed [llength $rerouted]]
foreach {kind entries} [list added $added resized $resized moved $moved removed $removed sram_hold $sram_fixes] {
    foreach entry $entries {
        puts "eco: $kind $entry"
    }
}
puts "eco: router violations $violations, antenna violations $antennas"

set file [open $build/6_eco.changes w]
puts $file [list edit $edit_script added $added resized $resized moved $moved removed $removed \
    fill_removed $fill_removed rerouted $rerouted sram_hold $sram_fixes violations $violations antennas $antennas]
close $file
