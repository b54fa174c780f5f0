# ============================================================================
# scan_stitch.tcl  --  scan chains by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------
# Each entry names a clock and the scan ports of its chains. A clock's
# flip-flops are ordered in a serpentine over bands of the layout and then cut
# into as many chains as it has ports, so every chain stays on one clock.
if {$level eq "yice_chan"} {
    set chain_plan {
        clk_core {0 1 2 3}
    }
    set partition_ports {}
} else {
    set chain_plan {
        clk_core {16 17}
        clk_fft  {18}
        clk_ref  {19}
    }
    set partition_ports 4
}
set band_height 10.0
set synchronizer_pattern {*sync*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net of a port, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# A scan output is tied low in the RTL: the tie and its buffers go, and the
# port joins the net of the chain's last output.
proc drive_scan_out {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] && ([string match BUF* $cell] || [string match TIE* $cell])} {
                set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
                set source [expr {$input eq "" ? "NULL" : [$input getNet]}]
                odb::dbInst_destroy $inst
                if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                    set tie [[lindex [$source getITerms] 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "[$inst getName] has clocks {$clocks}"
    }
    dict lappend flops [lindex $clocks 0] $inst
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
set stitched 0
dict for {clock ports} $chain_plan {
    if {![dict exists $flops $clock]} {
        error "no scan flip-flops on $clock"
    }
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        # Negative-edge flip-flops lead the chain. Tcl sorts are stable.
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
        lappend keyed [list $edge $band $along $inst]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 3}]

    set count [llength $ports]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    foreach port $ports {
        set chain [lrange $ordered 0 [expr {$length - 1}]]
        set ordered [lrange $ordered $length end]

        # A synchronizer's first stage never ends a chain.
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match $synchronizer_pattern [[lindex $chain $last] getName]]} {
            incr last -1
        }
        set chain [list {*}[lreplace $chain $last $last] [lindex $chain $last]]

        set previous [port_net "scan_in\[$port\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
            incr stitched
        }
        drive_scan_out "scan_out\[$port\]" $previous
        puts "scan: chain $port on $clock holds [llength $chain] flip-flops"
    }
}

# ----------------------------------------------------------------------------
# Partition chains at the top
# ----------------------------------------------------------------------------
# Partitions are taken in name order, each with four consecutive scan ports.
if {$partition_ports ne ""} {
    set partitions [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "yice_chan" ? [$inst getName] : [continue]}
    }]]
    foreach name $partitions index {0 1 2 3} {
        set inst [$block findInst $name]
        for {set bit 0} {$bit < $partition_ports} {incr bit} {
            set port [expr {$index * $partition_ports + $bit}]
            set scan_in [$inst findITerm "scan_in\[$bit\]"]
            if {[$scan_in getNet] eq "NULL"} {
                $scan_in connect [port_net "scan_in\[$port\]"]
            }
            set scan_out [$inst findITerm "scan_out\[$bit\]"]
            set net [$scan_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
                $scan_out connect $net
            }
            drive_scan_out "scan_out\[$port\]" $net
        }
        puts "scan: $name chains on scan ports [expr {$index * 4}] to [expr {$index * 4 + 3}]"
    }
}
puts "scan: $stitched flip-flops stitched"
