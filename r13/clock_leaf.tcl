# ============================================================================
# clock_leaf.tcl  --  gated or ungated clock leaf of a register
# ============================================================================

# A clock pin is gated when a clock gate stands between it and the root,
# through the tree's buffers and inverters.
proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return 0
}
