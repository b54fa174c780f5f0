# ============================================================================
# hold.tcl  --  hold repair with a margin for each endpoint class
# ============================================================================

# The repair pads ends that meet hold narrowly, which cost 412 buffers at
# global route for 2 ends under 5 ps (run 35). Each class's margin therefore
# rides on the hold uncertainty of its capturing clock pins, and the repair
# of the hook file buffers only the ends that miss.
source $::env(FLOW_HOOKS)

proc hold_uncertainty {} {
    set handle [open $::constraints]
    set text [read $handle]
    close $handle
    if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk_core\]} $text -> value]} {
        error "no hold uncertainty of clk_core in $::constraints"
    }
    return $value
}

proc class_pins {} {
    set registers {}
    set srams {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            lappend srams [$inst getName]/clk
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers [$inst getName]/CLK
        }
    }
    return [list $registers $srams]
}

proc repair_hold_by_class {register_margin sram_margin} {
    set base [hold_uncertainty]
    lassign [class_pins] registers srams
    set_clock_uncertainty -hold [expr {$base + $register_margin}] [get_pins $registers]
    set_clock_uncertainty -hold [expr {$base + $sram_margin}] [get_pins $srams]
    puts [format "hold: margins %.1f ps at registers, %.1f ps at SRAMs" $register_margin $sram_margin]
    repair_hold_missed
    unset_clock_uncertainty -hold [get_pins [concat $registers $srams]]
}

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------
# The SRAM view is typical only, so every SRAM input is brought to the
# target at FF on extracted wires by a buffer ahead of that pin alone.
proc sram_hold_step {target} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
                    && [$mterm getName] ne "clk"} {
                lappend pins "[$inst getName]/[$mterm getName]"
            }
        }
    }
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        with_output_to_variable report {
            report_checks -path_delay min -scenes ff -to [get_pins $pins] -slack_max $target \
                -group_path_count 10000 -endpoint_path_count 1 -format end -digits 2
        }
        set short {}
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
                lappend short $pin
            }
        }
        puts "hold: SRAM round $round, [llength $short] inputs under $target ps at FF"
        if {[llength $short] == 0} {
            break
        }
        foreach pin $short {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
                -buffer_name sram_hold_$added -net_name sram_hold_net_$added
            incr added
        }
    }
    return $added
}
