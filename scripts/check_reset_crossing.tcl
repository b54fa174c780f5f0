# ============================================================================
# check_reset_crossing.tcl  --  FFT reset fan-out into core registers
# ============================================================================
# Run in the timer from the project's root. The trace follows wires, cell
# arcs and the clear arcs of reset synchronizers. It may end at a core
# register only on the data pin of a synchronizer's first stage.

set netlist   $::env(CROSSING_NETLIST)
set sdc       $::env(CROSSING_SDC)
set report    $::env(CROSSING_REPORT)
set platform  $::env(PLATFORM_DIR)
set reset     rst_fft_n
set domain    clk_core
set boxes     {u_chan0 u_chan1 u_chan2 u_chan3}

foreach file [list $netlist $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Libraries, netlist and constraints
# ----------------------------------------------------------------------------
# The kit's releases are named, because the platform holds two SIMPLE
# libraries at FF.
foreach vt {RVT LVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty views/yice_pll_ss.lib
if {[info exists ::env(CROSSING_LIBERTY)]} {
    foreach lib $::env(CROSSING_LIBERTY) {
        read_liberty $lib
    }
}
read_verilog $netlist
link_design yice_top
source $sdc

# The partitions may stand as boxes without arcs, and nothing else may
set unlinked {}
foreach inst [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
        lappend unlinked [get_full_name $inst]
    }
}
foreach name $unlinked {
    if {$name ni $boxes} {
        error "$name has no library cell"
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set follow {wire combinational {tristate enable} {tristate disable} {Reg Set/Clr}}
set checks {setup hold recovery removal}

proc out_edges {pin} {
    return [lmap edge [join [get_timing_edges -from $pin]] {
        expr {[$edge is_disabled_constant] ? [continue] : $edge}
    }]
}

# Check roles of a pin and the clock pin that they refer to
proc pin_checks {pin} {
    set roles {}
    set clock_pin ""
    foreach edge [join [get_timing_edges -to $pin]] {
        set role [$edge role]
        if {$role in $::checks} {
            lappend roles $role
            set clock_pin [$edge from_pin]
        }
    }
    return [list [lsort -unique $roles] $clock_pin]
}

proc is_register_clock {pin} {
    foreach edge [join [get_timing_edges -from $pin]] {
        if {[$edge role] in [concat {{Reg Clk to Q}} $::checks]} {
            return 1
        }
    }
    return 0
}

# Pins reached from the loads given, each with the way it ends: follow,
# check (a register input), clock (a register clock) or open (no arc)
proc trace {starts {through_registers 1}} {
    set seen [dict create]
    set queue $starts
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        lassign [pin_checks $pin] roles clock_pin
        set next {}
        foreach edge [out_edges $pin] {
            set role [$edge role]
            if {$role in $::follow && ($through_registers || $role ne "Reg Set/Clr")} {
                lappend next [$edge to_pin]
            }
        }
        if {[llength $roles] > 0} {
            dict set seen $name [list check $pin $roles $clock_pin]
        } elseif {[is_register_clock $pin]} {
            dict set seen $name [list clock $pin {} $pin]
        } elseif {[llength $next] == 0 && [get_property $pin direction] eq "input"} {
            dict set seen $name [list open $pin {} ""]
        } else {
            dict set seen $name [list follow $pin {} ""]
        }
        lappend queue {*}$next
    }
    return $seen
}

proc pin_domain {clock_pin} {
    if {$clock_pin eq ""} {
        return ""
    }
    return [lsort -unique [get_full_name [get_property $clock_pin clocks]]]
}

# A first stage: its data pin takes the trace, and its outputs feed the
# data pin of one other core register and nothing else
proc is_first_stage {pin} {
    set inst [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set ends {}
    dict for {name entry} [trace $outputs 0] {
        lassign $entry kind end roles clock_pin
        if {$kind eq "follow"} {
            continue
        }
        # On a scan chain the output also feeds the next flop's scan input,
        # which func mode holds off with scan_en low.
        if {$kind eq "check" && [string match */SI [get_full_name $end]]} {
            continue
        }
        if {$kind ne "check" || $roles ne {hold setup} || $::domain ni [pin_domain $clock_pin]} {
            return 0
        }
        lappend ends [get_full_name [get_cells -of_objects $end]]
    }
    return [expr {[llength $ends] == 1 && [lindex $ends 0] ne [get_full_name $inst]}]
}

set port_net [get_nets $reset]
set loads [lmap pin [get_pins -of_objects $port_net] {
    expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
}]
if {[llength $loads] == 0} {
    error "$reset drives no pin"
}
set reached [trace $loads]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "netlist $netlist"
puts $out "constraints $sdc"
if {[llength $unlinked] > 0} {
    puts $out "boxes [lsort $unlinked]"
}
set counts [dict create follow 0 check 0 clock 0 open 0]
set core 0
set failed 0
foreach name [lsort [dict keys $reached]] {
    lassign [dict get $reached $name] kind pin roles clock_pin
    dict incr counts $kind
    set clocks [pin_domain $clock_pin]
    if {$kind eq "open"} {
        puts $out "FAIL open $name (no arc, [get_full_name [get_cells -of_objects $pin]])"
        incr failed
    } elseif {$kind ne "follow" && $domain in $clocks} {
        incr core
        if {$kind eq "check" && $roles eq {hold setup} && [is_first_stage $pin]} {
            puts $out "ok   first stage $name ($clocks)"
        } else {
            puts $out "FAIL $kind $name ($clocks, [expr {$roles eq {} ? "clock pin" : [join $roles /]}])"
            incr failed
        }
    }
}
puts $out [format "reached %d pins: %d register inputs, %d register clocks, %d without arcs, %d %s pins" \
    [dict size $reached] [dict get $counts check] [dict get $counts clock] [dict get $counts open] $core $domain]
if {$failed > 0} {
    puts $out "FAIL: $reset reaches $failed $domain register pins other than a synchronizer's first data pin"
} elseif {$core == 0} {
    puts $out "FAIL: $reset reaches no $domain synchronizer, so the trace did not reach the read side"
    incr failed
} else {
    puts $out "pass: $reset reaches $domain only at the data pins of $core first synchronizer stages"
}
close $out
exit [expr {$failed > 0}]
