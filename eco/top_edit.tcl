# ============================================================================
# top_edit.tcl  --  release 1.1 edit of the top
# ============================================================================

# Each partition's debit goes up the spine through two new station registers
# beside credit, and the port's credit count takes it off. The new station
# registers copy the reset gating of their credit neighbours. In the port the
# debit is subtracted from the count where the 1.0 logic reads it, and ready
# is held low unless the new count is above zero. Registers keep the 1.0
# polarity, so a register's value is the complement of QN.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "top_edit.tcl: net [$net getName] has no driver"
}

# A copy of a cell with one input moved from one net to another, and a new
# output net
proc copy_gate {original name from to} {
    set inputs {}
    set moved 0
    set output ""
    foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output $pin
        } elseif {$net eq $from} {
            lappend inputs $pin $to
            incr moved
        } else {
            lappend inputs $pin $net
        }
    }
    if {$moved != 1 || $output eq ""} {
        error "top_edit.tcl: [$original getName] does not take [$from getName] on exactly one input"
    }
    return [eco_cell eco11_$name [[$original getMaster] getName] $output eco11_${name}_net $inputs]
}

# The net ahead of a chain of buffers, such as hold buffers before a D pin
proc unbuffered {net} {
    set driver [driver_of $net]
    while {[string match BUF* [[$driver getMaster] getName]]} {
        set net [eco_pin_net $driver A]
        set driver [driver_of $net]
    }
    return $net
}

foreach channel {0 1 2 3} {
    set spine "g_spine\[$channel\]"
    set partition [eco_inst u_chan$channel]

    # ------------------------------------------------------------------------
    # Debit from the partition
    # ------------------------------------------------------------------------
    set debit [eco_new_net eco11_chan_debit_$channel]
    [$partition findITerm debit] connect $debit
    set credit [eco_pin_net $partition credit]

    # ------------------------------------------------------------------------
    # Stations
    # ------------------------------------------------------------------------
    set mid_credit [eco_inst "$spine.u_llr_mid.control_out\[1\]\$_DFF_P_"]
    set mid_gate   [driver_of [eco_pin_net $mid_credit D]]
    set mid_data   [copy_gate $mid_gate mid_debit_d_$channel $credit $debit]
    set mid_debit_n [eco_register "$spine.u_llr_mid.control_out\[2\]\$_DFF_P_" $mid_credit $mid_data]

    set end_credit [eco_inst "$spine.u_llr_end.control_out\[1\]\$_DFF_P_"]
    set end_gate   [driver_of [eco_pin_net $end_credit D]]
    set end_data   [copy_gate $end_gate end_debit_d_$channel [eco_pin_net $mid_credit QN] $mid_debit_n]
    set end_debit_n [eco_register "$spine.u_llr_end.control_out\[2\]\$_DFF_P_" $end_credit $end_data]

    # ------------------------------------------------------------------------
    # Credit count
    # ------------------------------------------------------------------------
    # The debit is taken off the count where the 1.0 logic reads it: that
    # logic then forms count - debit + credit - decN_last, as the 1.1 RTL
    # does, and its late paths from the decision port gain no gate. The scan
    # path keeps the register's own output. ready also needs the new count
    # to be positive, so it is held low when its sign bit is set. The sign is
    # taken ahead of the hold buffers before the count's D pin.
    set debit_q [eco_gate debit_q_$channel INVx1 [list A $end_debit_n]]
    set borrow $debit_q
    foreach bit {0 1 2} {
        set register [eco_inst "$spine.u_port.credits\[$bit\]\$_SDFF_PP0_"]
        set count_n [eco_pin_net $register QN]
        set readers [lmap iterm [$count_n getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
        }]
        set seen_n [eco_xor count_seen${bit}_$channel $count_n $borrow]
        foreach iterm $readers {
            eco_reconnect [$iterm getInst] [[$iterm getMTerm] getName] $seen_n
        }
        if {$bit < 2} {
            set borrow [eco_gate borrow${bit}_$channel AND2x2 [list A $borrow B $count_n]]
        }
    }

    set ready [eco_inst "$spine.u_port.ready\$_SDFF_PP0_"]
    set sign_d [unbuffered [eco_pin_net [eco_inst "$spine.u_port.credits\[2\]\$_SDFF_PP0_"] D]]
    set eco_vt L
    set positive [eco_gate count_sign_n_$channel INVx1 [list A $sign_d]]
    set ready_next [eco_gate ready_d_$channel AND2x2 [list A [eco_pin_net $ready D] B $positive]]
    set eco_vt R
    eco_reconnect $ready D $ready_next
}
