# ============================================================================
# checks.tcl  --  stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# While the constraints are read, each object query fails when it matches
# nothing, so that a constraint on a renamed port or pin stops the stage
# instead of vanishing with a warning.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [format {
            set found [::loose_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query matches nothing: %1$s $args"
            }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Unconstrained endpoints, unclocked registers, loops and clock faults. A
# port that is the source of a forwarded clock has no output delay of its
# own and is no fault.
proc check_constraints {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    with_output_to_variable report {check_setup -verbose}
    set faults {}
    set heading ""
    set listed 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> text]} {
            if {$heading ne "" && !$listed} {
                lappend faults $heading
            }
            set heading $text
            set listed 0
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            set listed 1
            if {$name ni $clock_ports} {
                lappend faults "$heading $name"
            }
        }
    }
    if {$heading ne "" && !$listed} {
        lappend faults $heading
    }
    foreach fault [lrange $faults 0 19] {
        puts "timing setup fault: $fault"
    }
    if {[llength $faults]} {
        error "timing setup is not clean ([llength $faults] faults)"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed, inside the die, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name off the manufacturing grid"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro fault: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults"
    }
    puts "macros: [llength $macros] legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each net's
# grid is connected.
proc check_supplies {nets} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}
