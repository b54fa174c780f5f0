# ============================================================================
# eco.tcl  --  repair and incremental route of a routed level
# ============================================================================

set repair_corners {ss ff}
source flow/setup.tcl
open_stage $build/6_route.odb

# The constraints are read on the extracted wires, which set the port
# budgets' reference pin.
foreach corner $repair_corners {
    read_spef -corner $corner $build/6_route.spef
}
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Failures after routing
# ----------------------------------------------------------------------------
# The checks of one corner a session decide what fails, as at sign-off.
set checks [dict create]
set failing {}
foreach corner $repair_corners {
    set file [open $build/6_route_$corner.check]
    dict set checks $corner [read $file]
    close $file
    set figures [dict get $checks $corner figures]
    foreach {check key} {setup "setup WNS" hold "hold WNS"} {
        if {[dict get $figures $key] < 0} {
            lappend failing $check
        }
    }
    foreach {check key} {max_slew "max slew fails" max_capacitance "max cap fails"} {
        if {[dict get $figures $key] > 0} {
            lappend failing $check
        }
    }
}
set failing [lsort -unique $failing]
puts "eco: failing after routing: [expr {[llength $failing] ? [join $failing {, }] : {nothing}}]"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Slack of one endpoint at one corner of this session
proc session_slack {name corner min_max} {
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
        set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] == 0} {
        return ""
    }
    with_output_to_variable report {
        report_checks -path_delay $min_max -scenes $corner -to $endpoint -format end -digits 2
    }
    if {[regexp -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $report -> slack]} {
        return $slack
    }
    return ""
}

# The base margins cover the change in wiring between the repairs and the
# extraction after the route. With both corners loaded, the port budgets
# take another reference pin and port paths read better than they do alone,
# so each repair also aims past the largest such gap among the endpoints
# that fail.
set margins [dict create setup 5.0 hold 2.0]
foreach {check min_max} {setup max hold min} {
    set gap 0.0
    foreach corner $repair_corners {
        foreach {name slack} [dict get $checks $corner failing $check] {
            set here [session_slack $name $corner $min_max]
            if {$here eq ""} {
                error "no $check check at $name in the two-corner session"
            }
            set gap [expr {max($gap, $here - $slack)}]
        }
    }
    dict set margins $check [format %.1f [expr {[dict get $margins $check] + $gap}]]
    puts [format "eco: %s margin %s ps, of which %.1f ps for the corner gap" $check [dict get $margins $check] $gap]
}

# ----------------------------------------------------------------------------
# Routed state
# ----------------------------------------------------------------------------
# Master, origin and orientation of each cell, and the pins of each net
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {} {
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

set cells_before [cell_snapshot]
set nets_before  [net_snapshot]

# ----------------------------------------------------------------------------
# Edits and repair
# ----------------------------------------------------------------------------
# A later ECO's edits are sourced ahead of the repairs. Their effect on
# timing is not known here, so every repair runs after them.
set edits [expr {[info exists ::env(FLOW_ECO_EDITS)] ? $::env(FLOW_ECO_EDITS) : ""}]
set changing [expr {[llength $failing] || [llength $edits]}]

if {$changing} {
    global_route -start_incremental
    foreach edit $edits {
        puts "eco: edit $edit"
        source $edit
    }
    set repair_all [llength $edits]
    if {$repair_all || "max_slew" in $failing || "max_capacitance" in $failing} {
        repair_design
    }
    if {$repair_all || "setup" in $failing} {
        repair_timing -setup -setup_margin [dict get $margins setup]
    }
    # An edit may bring its own hold repair.
    if {$repair_all || "hold" in $failing} {
        if {[llength [info procs ::repair_hold_hook]]} {
            repair_hold_hook
        } else {
            repair_timing -hold -hold_margin [dict get $margins hold]
        }
    }

    # Only new, resized and moved cells are legalized: every other cell is
    # locked for the placer and set free again after it.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq $cell} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set inserted {}
set resized  {}
set moved    {}
set cells_after [cell_snapshot]
dict for {name cell} $cells_after {
    lassign $cell master origin orient
    if {![dict exists $cells_before $name]} {
        lappend inserted [list $name $master $origin]
        continue
    }
    lassign [dict get $cells_before $name] old_master old_origin old_orient
    if {$master ne $old_master} {
        lappend resized [list $name $old_master $master]
    } elseif {$origin ne $old_origin || $orient ne $old_orient} {
        lappend moved [list $name $old_origin $origin]
    }
}
set removed [lmap name [dict keys $cells_before] {
    expr {[dict exists $cells_after $name] ? [continue] : [list $name [lindex [dict get $cells_before $name] 0]]}
}]

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
set touched [dict create]
set nets_after [net_snapshot]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach entry [concat $inserted $resized $moved] {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted [lsort [dict keys $touched]]
set changed [expr {[llength $inserted] + [llength $resized] + [llength $moved] + [llength $removed]
    + [llength $rerouted] > 0}]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
if {$changing} {
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

set violations 0
set antennas 0
if {$changed} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/6_eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/6_eco_antenna.rpt]
    if {[file exists $build/6_eco_drc.rpt]} {
        set report [open $build/6_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
}

save_stage 6_eco

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
if {$changed} {
    puts [format "eco: %d cells inserted, %d resized, %d moved, %d removed, %d nets routed again" \
        [llength $inserted] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
} else {
    puts "eco: no change"
}
foreach {kind entries} [list inserted $inserted resized $resized moved $moved removed $removed] {
    foreach entry $entries {
        puts "eco: $kind $entry"
    }
}
foreach name $rerouted {
    puts "eco: routed again $name"
}
puts "eco: router violations $violations, antenna violations $antennas"

set file [open $build/6_eco.changes w]
puts $file [list corners $repair_corners dbu [$block getDbUnitsPerMicron] failing $failing margins $margins edits $edits \
    changed $changed inserted $inserted resized $resized moved $moved removed $removed \
    rerouted $rerouted violations $violations antennas $antennas]
close $file
