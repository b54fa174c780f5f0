# ============================================================================
# export_netlist.tcl  --  placed netlist, chain lengths and driver pins
# ============================================================================
# Run in the layout tool with FLOW_LEVEL, FLOW_DIR and CHECK_DIR set, as make
# does. FLOW_CHECK_DB names another database in place of the placed one.

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_DIR)
set checks   $::env(CHECK_DIR)
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/4_place.odb"}]
set partition_chains [file dirname $checks]/yice_chan/chains.txt

read_db $database
set block [ord::get_db_block]
file mkdir $checks

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decaps have no signal pins and no simulation model.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} {
        continue
    }
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}
    }]
    if {[llength $signals] == 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $checks/netlist.v

# ----------------------------------------------------------------------------
# Driver pins
# ----------------------------------------------------------------------------
# Power takes the activity of each net from the output pin that drives it.
set drivers [open $checks/drivers.txt w]
set buses {}
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {![dict exists $buses $port]} {
        dict set buses $port 1
        puts $drivers "port $port"
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
        continue
    }
    set buses {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
            if {![dict exists $buses $pin]} {
                dict set buses $pin 1
                puts $drivers "pin [$inst getName] $pin"
            }
        }
    }
}
close $drivers

# ----------------------------------------------------------------------------
# Partition chain lengths
# ----------------------------------------------------------------------------
set inner {}
if {$level ne "yice_chan"} {
    set file [open $partition_chains]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq "chain"} {
            dict set inner [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
    if {[dict size $inner] != 4} {
        error "$partition_chains holds [dict size $inner] chains, not 4"
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# The next scan input or partition scan input that a net reaches, through the
# buffers and inverters that repair puts on chain nets
proc next_stage {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                return [list flop $inst]
            }
            if {$master eq "yice_chan" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                return [list partition $inst $bit]
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

# Whether a net reaches a port through buffers and inverters
proc reaches_port {net name} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set chains [open $checks/chains.txt w]
set traced 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> port]} {
        continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set falling 0
    while {$net ne "NULL"} {
        set stage [next_stage $net]
        if {$stage eq ""} {
            break
        }
        if {[lindex $stage 0] eq "flop"} {
            incr length
            # A falling-edge flop between rising-edge ones passes its bit on
            # in the same shift cycle, so it adds no shift.
            if {[string match SDFL* [[[lindex $stage 1] getMaster] getName]]} {
                incr falling
            }
            set net [[[lindex $stage 1] findITerm QN] getNet]
        } else {
            lassign $stage kind inst bit
            incr length [dict get $inner $bit]
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        }
        if {$length > [llength [$block getInsts]] * 4} {
            error "chain $port loops"
        }
    }
    if {$length == 0 || $net eq "NULL" || ![reaches_port $net "scan_out\[$port\]"]} {
        error "chain $port does not run from scan_in\[$port\] to scan_out\[$port\]"
    }
    puts $chains "chain $port [expr {$length - $falling}]"
    puts "chain $port: $length flip-flops, $falling on the falling edge"
    incr traced
}
close $chains
puts "netlist: $traced chains traced"
