# ============================================================================
# settings.tcl  --  settings of the release 1.2 partition flow
# ============================================================================
# Read by the stages of r12/ alone: the flows of releases 1.0 and 1.1 never
# read this file.

# ----------------------------------------------------------------------------
# Hold margins by endpoint class, ps
# ----------------------------------------------------------------------------
# From pairs of the flow's and sign-off's hold slack at FF on the same
# layout, the 1.1 final partition of run 34 (record R17). The tree stage
# repairs misses only, since its wires are the roughest guess.
set r12_hold_register_tree  0.0
set r12_hold_sram_tree      0.0
set r12_hold_register_route 3.0
set r12_hold_sram_route     10.0
set r12_hold_register_eco   4.0
set r12_hold_sram_eco       13.0
set r12_sram_hold_target    8.0

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Each SRAM is clocked this far ahead of the ungated registers at SS, ps.
# Its inputs need 50 ps of hold, against about 70 ps from a register's clock
# through its output inverter at FF, but a lead of 20 ps fed the SRAMs from
# high on the tree and put 12 ps on every register's insertion delay at SS
# (run 51), against the 10 ps that the partition may move from 1.1.
set r12_sram_clock_lead 0.0
