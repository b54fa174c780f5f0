=====================================================
R03 Partition to GDS and its first sign-off runs
=====================================================

The partition went through clock tree synthesis, repair at SS and FF, global
and detailed routing, fill and the GDS merge (``make gds-chan``), then through
the whole sign-off command (``make signoff-chan``).

The first run failed three checks.

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 53 ports meet logic with no buffer or pad between
    FAIL  gatesim      0 of 18 items passed
          BENCH FAIL 1000 ps: fft_ready not low during a reset (clk_fft edge)
    ERROR record       runs/signoff.csv has no row for yice_chan

The partition's input registers took their ports directly, so placement now
buffers every port. The gate-level failure came from the top's RTL, which the
partition's bench runs around it (record R05). The record check needs a row
that ``--record`` writes.

The second run, on the RTL of commit fe3bbc4 and the flow later committed as
1bbfab2, passed.

::

    SIGNOFF PASS yice_chan: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: synth_cells=27970 cell_area_um2=5280.5 power_mw=81.437
    setup_slack_ns=0.058186 hold_slack_ns=0.014651

=========================== =================== ===================
Figure                      First layout        Note
=========================== =================== ===================
placed WNS at SS            +47.2 ps
WNS after the tree          +46.1 ps            hold +10.0 ps
global route overflow       54 tracks           on M6, none short
router DRC                  0
final WNS / hold at SS      +53.7 / +42.7 ps
final WNS / hold at FF      +343.8 / +12.4 ps
hold buffers                2,388               R10
placed cells                33,151              27,970 at synthesis
static drop                 0.36%               limit 1.0%
utilization                 56%                 target 52%
=========================== =================== ===================

The SRAM clock pins hang on leaf buffers of their own after the register tree
is built (R10). Sign-off read a clock latency of 208.5 ps, a skew of 25.5 ps
and a port skew of 15.6 ps. Utilization stood 4 points over its target, which
record R06 takes up.
