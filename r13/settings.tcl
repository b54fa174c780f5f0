# ============================================================================
# settings.tcl  --  spare groups and their grid, release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# Kind, cell and number in each group. Every cell is a type and drive that
# the design already uses. The tie cell drives every input of its group.
set spare_kinds {
    flop  SDFHx1_ASAP7_75t_R   2
    nand  NAND2x1_ASAP7_75t_R  2
    nor   NOR2x1_ASAP7_75t_R   2
    inv   INVx1_ASAP7_75t_R    4
    aoi   AOI21x1_ASAP7_75t_R  1
    oai   OAI21x1_ASAP7_75t_R  1
    xor   XOR2x1_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R    1
}
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_prefix spare_

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Every logic cell must lie within 40 um (Manhattan) of every cell of some
# group. A legalized group spreads over about 3 um, so the grid is laid out
# for 36 um.
set spare_reach 40.0

# Partition: two rows of groups across the datapath band, and two groups in
# each SRAM channel, at a quarter and three quarters of its length.
set band_columns   6
set band_rows      2
set channel_groups 2

# Top: one column on the spine's axis north and south of the PLL keep-out,
# pitched so that a cell at the spine's edge halfway between two groups is
# within reach, and two groups in each strip beside the keep-out.
set spine_pitch    21.0
set pll_side_groups 2

# Decision ports: groups beside each port's registers on the ungated core
# clock leaf, at least twice the cells of each kind that the hold-off trial
# needs (specification, section "Release 1.3").
set port_groups    4
set port_bound     20.0
