# ============================================================================
# scan_leaf.tcl  --  scan chains in clock-leaf order
# ============================================================================

set chain_ports          {0 1 2 3}
set band_height          20.0
set synchronizer_pattern {*sync*}

# ----------------------------------------------------------------------------
# Scan flip-flops by leaf
# ----------------------------------------------------------------------------
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "[$inst getName] is clocked on the falling edge, which these chains do not take"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [[$iterm getInst] getName]
        }
    }
    if {$leaf eq ""} {
        error "[$inst getName] has no clock leaf"
    }
    dict lappend leaf_flops $leaf $inst
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Leaves follow a serpentine over bands of the layout. Within a leaf, each
# next flip-flop is the nearest one left, starting from the one nearest the
# end of the chain so far.
set keyed {}
dict for {leaf insts} $leaf_flops {
    lassign [centre $insts] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $leaf]
}
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

set ordered {}
set last_x 0
set last_y 0
foreach entry $keyed {
    set left [dict get $leaf_flops [lindex $entry 2]]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set position 0
        foreach inst $left {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $inst
        lassign [$inst getLocation] last_x last_y
    }
}

# ----------------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------------
# The port buffers of placement stay. A scan input with no buffer yet gets
# one beside its pin, and every scan output a buffer of its own.
set port_buffer BUFx4f_ASAP7_75t_R

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xMin] - round(2.0 * $::dbu)}] [$box yMin]]
}

proc new_buffer {name input output location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_source {port} {
    set bterm [$::block findBTerm "scan_in\[$port\]"]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set output [odb::dbNet_create $::block scan_in_${port}_buffered]
    new_buffer scan_in_${port}_buffer $net $output [port_location $bterm]
    return $output
}

proc scan_sink {port net} {
    set bterm [$::block findBTerm "scan_out\[$port\]"]
    set old [$bterm getNet]
    $bterm disconnect
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
            set source [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            foreach tie [$source getITerms] {
                if {[string match TIE* [[[$tie getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$tie getInst]
                }
            }
            if {[llength [$source getITerms]] == 0} {
                odb::dbNet_destroy $source
            }
        } elseif {[$iterm isOutputSignal] && [string match {TIE*} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
    }
    set port_net [odb::dbNet_create $::block "scan_out_${port}_port"]
    $bterm connect $port_net
    new_buffer scan_out_${port}_buffer $net $port_net [port_location $bterm]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set length [expr {int(ceil([llength $ordered] / double([llength $chain_ports])))}]
set stitched 0
foreach port $chain_ports {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match $synchronizer_pattern [[lindex $chain $last] getName]]} {
        incr last -1
    }
    set chain [list {*}[lreplace $chain $last $last] [lindex $chain $last]]

    set previous [scan_source $port]
    foreach inst $chain {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
        incr stitched
    }
    scan_sink $port $previous
    puts "scan: chain $port holds [llength $chain] flip-flops over the leaves"
}
puts "scan: $stitched flip-flops stitched in [dict size $leaf_flops] leaves"
detailed_placement
