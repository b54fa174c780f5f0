# ============================================================================
# edit_timing.tcl  --  slack of the tapped paths at one corner
# ============================================================================

# TIMING_DB is read with TIMING_SPEF when that is given, and with wires
# estimated from the placement when it is not. The table lists the worst
# slack through each tapped net's driver and at each endpoint of the port
# logic that the hold-off reads or adds.
source flow/setup.tcl
open_stage $::env(TIMING_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

proc slack_pair {pin} {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    return [format "%9.1f %9.1f" $setup $hold]
}

set report [open $::env(TIMING_REPORT) w]
puts $report "# $corner, wires $wires, [file tail $::env(TIMING_DB)]"
puts $report [format "%-4s %-5s %-34s %-24s %9s %9s" port kind name pin setup hold]

# Tapped nets, from the edits table
set taps [dict create]
set table [open $::env(TIMING_TAPS)]
foreach line [split [read $table] "\n"] {
    if {[regexp {^# port (\d+) taps (.*)$} $line -> port words]} {
        foreach word $words {
            lassign [split $word =] signal net
            dict set taps $port $signal $net
        }
    }
}
close $table

dict for {port signals} $taps {
    dict for {signal net_name} $signals {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$driver eq ""} {
            error "edit timing: tapped net $net_name has no driver"
        }
        set pin [get_pins $driver]
        puts $report [format "%-4s %-5s %-34s %-24s %s" $port tap $signal $net_name [slack_pair $pin]]
    }
}

# Port registers and outputs
foreach port {0 1 2 3} {
    foreach name {ready spine_dec_valid spine_dec_word\[16\] spine_dec_word\[17\] spine_dec_word\[18\] flight\[0\]
                  holdoff\[0\] credits\[0\]} {
        set cells [get_cells "g_spine\[$port\].u_port.${name}\$*"]
        set pin [get_pins -of_objects $cells -filter "name == D"]
        puts $report [format "%-4s %-5s %-34s %-24s %s" $port end $name D [slack_pair $pin]]
    }
    set output [get_ports dec${port}_ready]
    puts $report [format "%-4s %-5s %-34s %-24s %9.1f %9.1f" $port end dec${port}_ready port \
        [get_property $output slack_max] [get_property $output slack_min]]
}

# Spare registers taken into use
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        set d [$inst findITerm D]
        if {[$d getNet] ne "NULL" && [string match holdoff* [[$d getNet] getName]]} {
            regexp {^holdoff(\d+)_(.*)$} [[$d getNet] getName] -> port signal
            foreach pin_name {D SI} {
                set pin [get_pins [$inst getName]/$pin_name]
                puts $report [format "%-4s %-5s %-34s %-24s %s" $port new [$inst getName] $pin_name [slack_pair $pin]]
            }
        }
    }
}

puts $report [format "worst setup %.1f hold %.1f" [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1]]
close $report
