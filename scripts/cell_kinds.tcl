# ============================================================================
# cell_kinds.tcl  --  standard cells of a final layout by kind
# ============================================================================
# Run in the layout tool with FLOW_LEVEL and FLOW_DIR set, as make does.
# FLOW_CHECK_DB names another database in place of the final one, and
# CELL_KINDS_REPORT, if set, receives a copy of the report.

set level       $::env(FLOW_LEVEL)
set build       $::env(FLOW_DIR)
set database    [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/7_final.odb"}]
set clock_ports [expr {$level eq "yice_top" ? {clk_ref clk_fft} : {clk}}]
set clock_roots [expr {$level eq "yice_top" ? {u_clk_mux.u_cell} : {}}]
set sram_master fakeram_256x128

if {![file isfile $database]} {
    puts "ERROR: $level database $database does not exist"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "ERROR: $level database $database can't be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} {
    puts "ERROR: $level database $database holds no block"
    exit 1
}

# ----------------------------------------------------------------------------
# Kinds of master
# ----------------------------------------------------------------------------
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {$signals == 0} {
        set kind physical
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set kind register
    } elseif {[regexp {^ICG} $name]} {
        set kind gate
    } elseif {[regexp {^(BUF|HB|CKBUF)} $name]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
        set kind inverter
    } elseif {[regexp {^TIE} $name]} {
        set kind tie
    } else {
        set kind logic
    }
    dict set ::master_kinds $name $kind
    return $kind
}
set master_kinds [dict create]

proc signal_pin {iterm direction} {
    expr {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm OUTPUT] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers and inverters are found by tracing from the clock port through
# buffers, inverters and clock gates, not from the nets' CLOCK type.
# At the top the core clock starts again at the bypass mux, after the PLL.
set clock_cells [dict create]
set seen_nets   [dict create]
set pending     {}
foreach clock_port $clock_ports {
    set port [$block findBTerm $clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL: $level has no clock port $clock_port"
        exit 1
    }
    lappend pending [$port getNet]
}
foreach root $clock_roots {
    set inst [$block findInst $root]
    if {$inst ne "NULL"} {
        lappend pending {*}[output_nets $inst]
    }
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen_nets $net]} {
        continue
    }
    dict set seen_nets $net 1
    foreach iterm [$net getITerms] {
        if {![signal_pin $iterm INPUT]} {
            continue
        }
        set inst [$iterm getInst]
        if {[master_kind [$inst getMaster]] in {buffer inverter gate}} {
            dict set clock_cells [$inst getName] 1
            lappend pending {*}[output_nets $inst]
        }
    }
}

# ----------------------------------------------------------------------------
# Hold buffer endpoints
# ----------------------------------------------------------------------------
# A buffer reaching several classes of sink is counted once, in the order of
# endpoint_classes.
set endpoint_classes {{SRAM input} {scan input} {register D} port logic {no sink}}
set net_ranks [dict create]

proc sink_rank {net} {
    if {[dict exists $::net_ranks $net]} {
        return [dict get $::net_ranks $net]
    }
    set rank [expr {[llength $::endpoint_classes] - 1}]
    dict set ::net_ranks $net $rank
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            set rank [expr {min($rank, 3)}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![signal_pin $iterm INPUT]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        switch -- [master_kind $master] {
            buffer - inverter {
                foreach next [output_nets $inst] {
                    set rank [expr {min($rank, [sink_rank $next])}]
                }
            }
            macro {
                set rank [expr {min($rank, [$master getName] eq $::sram_master ? 0 : 4)}]
            }
            register {
                set rank [expr {min($rank, $pin eq "SI" ? 1 : $pin eq "D" ? 2 : 4)}]
            }
            default {
                set rank [expr {min($rank, 4)}]
            }
        }
    }
    dict set ::net_ranks $net $rank
    return $rank
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set counts [dict create]
foreach kind {register gate clock hold buffer inverter tie logic spare physical macro} {
    dict set counts $kind 0
}
set hold_counts [dict create]
foreach class $endpoint_classes {
    dict set hold_counts $class 0
}
set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set area 0.0

# The 1.1 ECO renames its own repair cells with eco11_, so eco11_hold<N> is
# a hold buffer as well.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [master_kind $master]
    set name   [$inst getName]
    if {$kind in {physical macro}} {
        dict incr counts $kind
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match spare_* $name]} {
        set kind spare
    } elseif {$kind in {buffer inverter} && [dict exists $clock_cells $name]} {
        set kind clock
    } elseif {[regexp {^(eco11_)?(hold|sram_hold_)[0-9]+$} $name]} {
        set rank [expr {[llength $endpoint_classes] - 1}]
        foreach net [output_nets $inst] {
            set rank [expr {min($rank, [sink_rank $net])}]
        }
        dict incr hold_counts [lindex $endpoint_classes $rank]
        set kind hold
    }
    dict incr counts $kind
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list "$level  $database" ""]
foreach {kind label} {
    register "registers"
    gate     "clock gates"
    clock    "clock buffers"
    hold     "hold buffers"
} {
    lappend lines [format "%-26s %10d" $label [dict get $counts $kind]]
}
foreach class $endpoint_classes {
    lappend lines [format "  %-24s %10d" $class [dict get $hold_counts $class]]
}
foreach {kind label} {
    buffer   "other buffers"
    inverter "inverters"
    tie      "tie cells"
    logic    "logic"
    spare    "spare cells"
} {
    lappend lines [format "%-26s %10d" $label [dict get $counts $kind]]
}

set total 0
foreach kind {register gate clock hold buffer inverter tie logic spare} {
    incr total [dict get $counts $kind]
}
set signal_cells 0
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ni {physical macro}} {
        incr signal_cells
    }
}
lappend lines [format "%-26s %10d" "cells with signal pins" $signal_cells]
lappend lines [format "%-26s %10.1f" "area of those (um2)" $area]
lappend lines [format "%-26s %10d" "physical only" [dict get $counts physical]]
lappend lines [format "%-26s %10d" "macros" [dict get $counts macro]]
lappend lines ""
lappend lines "Clock buffers are traced from [join [concat $clock_ports $clock_roots] {, }] through buffers, inverters and clock gates."
lappend lines "Spare cells, ties included, are the cells named spare_*, counted apart from the kinds above."
lappend lines "Hold buffers are classed by their first non-buffer sinks, the first class above that is reached."

set hold_total 0
foreach class $endpoint_classes {
    incr hold_total [dict get $hold_counts $class]
}
set failure ""
if {$total != $signal_cells} {
    set failure "FAIL: $level kinds sum to $total, not the $signal_cells cells with signal pins"
} elseif {$hold_total != [dict get $counts hold]} {
    set failure "FAIL: $level hold classes sum to $hold_total, not [dict get $counts hold]"
}
if {$failure ne ""} {
    lappend lines $failure
}

foreach line $lines {
    puts $line
}
if {[info exists ::env(CELL_KINDS_REPORT)]} {
    set file [open $::env(CELL_KINDS_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
if {$failure ne ""} {
    exit 1
}
