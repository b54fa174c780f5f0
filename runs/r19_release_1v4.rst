=====================================================
R19 Release 1.4: skip hold-off by a metal-only ECO
=====================================================

Release 1.4 closes review row L8 at the top's four decision ports with the
skip hold-off of sections 6.2 and 15 of the specification, made in metal and
via layers only on the spare cells of release 1.3. Its targets
(``r14/release.mk``) build it in ``build/r14`` from the 1.3 final top, and
the partition is that of 1.3 with its 1.3 views. The plan's review is
section 6 of the design review (rows C1 to C4 of the release 1.4 review).

RTL and gates
=============

``r14/rtl.patch`` adds three registers to ``yice_port_ctrl`` (hold, armed,
and the first decN_last since the core reset) and the hold term of
decN_ready after the ready register. The top is synthesized again from it
with the top's settings of 1.1 to 1.3 for equivalence only
(``build/r14/flow/yice_top/1_synth.v``, 6,858 cells without buffers and
ties). The gates that the layout takes are written by hand in
``r14/holdoff_gates.txt`` in the kinds of a spare group: 26 cells a port, and
28 at port 2, where synthesis merged the flight count's zero test into other
logic and a NAND and an inverter make one.

The nets that the change taps were found in the 1.3 netlist by
``r14/assign.py``: the accept term (the AND ahead of the valid register's
hold buffer), the decision's symbol bits and decN_last after the first buffer
of their hold chains, the decision port register's symbol and last (its QN
pins), the north band's core reset, the flight count's zero test (found by
evaluating candidate nets over the five flight bits) and the ready
register's output. Their 1.3 slack was read first (``make r14-edit``,
``taps_1v3_ss.rpt``): at the end of the hold chains the symbol bits had
+166 to +294 ps at SS, too little for four gates, and with wires estimated
from the placement the first assignment missed by up to -188 ps. Tapping
after the first hold buffer leaves +300 ps or more at SS and, from the
chains' arrival times at FF, 13 to 22 ps of the hold margin that the chain
gave before the spare gates add their own delay. An accept tap behind the
valid register's hold buffer cost the new registers 30 ps and was dropped.

Assignment and edit
===================

Every gate was assigned to a spare of its kind for the four ports together
by a least-cost matching on Manhattan distance, in six rounds that draw each
gate to the centre of what it connects. The longest connection is 36.5 um.
Each spare register hangs on the nearest ungated core-clock leaf net of its
port, takes the scan enable of its chain neighbour on that leaf, and is cut
into the leaf's chain between two neighbours whose QN drives the next SI
directly.

================ ====== ====== ====== ====== ====== ====== ======
Port             flop   nand   nor    inv    aoi    xor    all
================ ====== ====== ====== ====== ====== ====== ======
0, 1 and 3, each 3      7      4      4      4      4      26
2                3      8      4      5      4      4      28
all              12     29     16     17     16     16     106
of the top's     84     84     84     168    42     42     630
================ ====== ====== ====== ====== ====== ====== ======

With wires estimated from the placement (``taps_6_edit_*.rpt``), the new
registers had at least +62.4 ps of setup at SS and +46.6 ps of hold at FF at
their D pins, and +24.7 ps of hold at their scan inputs in shift. The same
estimate of the 1.3 top gives +32.1 ps setup at SS and -27.4 ps hold at FF
before the edit and after it, so the edit moves neither; extraction of 1.3
gives +72.4 ps and +14.3 ps.

Routing and timing
==================

``r14/route.tcl`` destroys the wires of the 185 nets whose pins the edits
change (the 106 new nets, the tapped nets, the tie nets of the groups used,
three clock leaf nets, the scan enable and scan input nets) and routes them
by incremental global and detailed routing on the top's M2 to M7, with pin
access on M1. The router ended with 0 violations after four passes and
check_antennas with 0. Total wire length rose from 167,417 to 168,778 um.
The extracted check at SS and FF found nothing failing, so no repair was
made and filler stands as in 1.3.

The port paths below are the flow's extracted timing of 1.3 and 1.4 in ps
(``make r14-check-port-timing``), the worst of each kind over the four ports.

=============================== ============= ============= ============= =============
Endpoint                        Setup SS 1.3  Setup SS 1.4  Hold FF 1.3   Hold FF 1.4
=============================== ============= ============= ============= =============
ready register D                +72.4         +65.9         +66.9         +64.5
valid register D                +193.2        +159.0        +77.1         +86.7
decision port register D,       +165.8        +137.7        +63.4         +70.2
symbol bits
decision port register D, last  +105.1        +97.9         +108.7        +113.8
flight count D                  +155.2        +154.5        +42.0         +42.5
early-last count D              +99.1         +98.6         +42.0         +41.0
credit count D                  +140.2        +138.7        +87.1         +83.6
decN_ready output               +108.7        +108.1        +106.3        +108.2
hold-off registers D            --            +84.5         --            +39.1
hold-off registers SI, shift    --            +768.7        --            +24.1
whole top                       +72.4         +65.9         +14.3         +14.3
=============================== ============= ============= ============= =============

The taps cost the valid register 34 ps and the decision port register 28 ps
of setup at SS, from the loads on the accept term and on the symbol bits'
hold chains, and both keep more than the ready register has. The ready register lost 6.5 ps at port 0. Its worst path starts at the
subcarrier count and not at the decision inputs, and it lost the time to
the rerouted clock leaf (launch 2.3 ps later) and to one more scan input on
a subcarrier register's QN net; nothing was added to its D cone from the
decision inputs (review row C1).

Own checks
==========

The checks below ran by hand on the working tree (run 70) and again in the
release run. Each new or changed check was seen to fail once on a bad input.

=============================== ============================================ ==============================
Check                           Result on 1.4                                Bad input, seen failing
=============================== ============================================ ==============================
spare census                    630 spares at their 1.3 places and cells,    the 1.3 top, whose spares are
(``make r14-check-census``)     dont_touch; 106 on the edits table's nets,   all tied: 341 pins off the
                                524 tied with every output open              table's nets
chains                          chain 17 from 883 to 895 flip-flops, the     a census of 11 spare flip-flops
(``make r14-check-scan``)       other 19 as in 1.3; shift through all 20     in use
floorplan and scan check        72 spare flip-flops off the chains and 12    the 1.3 census (84 and 0)
                                on them, as in the census; 3,177 scan
                                flip-flops on a chain
flat timing                     296 spare clock pins apart (72 and 4 x 56),  a count of 308, that of 1.3
                                setup +45.13 ps, hold +5.89 ps
layout XOR by layer             placements of the 107,929 cells with base    the 1.2 and 1.3 tops: cell
(``make r14-check-xor``)        layers equal; changes on M1 to M7 and V1 to  placements and the partition
                                V6 only, none over the PLL                   cell differ
hand-off spare list             630 listed, 106 marked with port and gate    a census of 105 in use
=============================== ============================================ ==============================

The XOR compares the top cell's own shapes and its via cells by layer, and
the placements and shape counts of every cell that holds a base-layer shape
(library cells, macros, the partition). It reads 14 million V1 shapes and
takes six minutes. The changed shapes cover 6.3 um2 on M2, 22.6 on M3, 14.8
on M4, 23.1 on M5, 2.3 on M6 and 4.6 on M7.

The other checks of 1.3 ran on the 1.4 sources and netlists and passed: the
four-state reset with the bank gates held shut and 100 random starts of the
RTL and 3 of the netlist, the gating check in 11 runs, the pairing check in
20 runs (no sample, pairing, credit or path error), the bypass clock test,
SLVT 0%, cells by kind, the abstract check of the partition, and the
hand-off read-back. The listed miss of review row C4 reports::

    miss (listed): c4-two-skips: skip_two, 12 pairing failures, the first at 18727000 ps: channel 0 in step, decision of symbol serial 5 at subcarrier 0 compared with the samples of serial 1

The bench stops at 12 errors, so 12 is a floor of the miss count.

Bench
=====

``r14/bench.patch`` models the hold-off from the decisions that the bench
drives and checks it in every run: decN_ready low for 29 cycles after a held
decision, the next acceptance exactly 30 cycles after it while valid and a
credit are held, every earlier exemption of the pacing check kept, and each
run's number of hold-offs and of those timed held to its scenario (none in
ordered traffic). The skips of +test=skip_fill, skip_full, skip_mid and
skip_reset are made on all four channels at once. +test=reset_core resets
the core with one channel's hold-off set and another armed, +test=init
writes CTRL.init inside a hold-off, and +test=skip_mid goes on to a skip on
a decN_last whose debit arrives inside a hold-off with a credit held.

On the 1.3 RTL the 1.4 bench fails 8 of the 20 runs (reset_core, init,
skip_fill, skip_full, skip_mid, skip_reset, skip_twice and skip_unseen),
with decN_ready high 2 cycles after a held decision and the 1.3 losses; on
1.4 all 20 pass.

================================ ================= =================
Skip, in step                    Erased in 1.3     Erased in 1.4
================================ ================= =================
boundary, next full (skip_full)  1                 1
boundary, next filling           4                 1, each channel
(skip_fill)
within a symbol (skip_mid)       2,052             2,049, each
                                                   channel
two at a boundary (skip_twice)   4 at the second   1 and 1
two in a row (skip_two)          mispaired         mispaired (row
                                                   C4, listed)
================================ ================= =================

Under the release bars, which count the main bench alone, the figures are
those below, from the release run. The draws follow the RTL, and the 1.4
patch adds lines to the port controller, so the survivors are numbered
afresh.

=========== =================== ================ ================
Level       Figure              1.3 (run 64)     1.4 (run 71)
=========== =================== ================ ================
yice_top    mutants, all        96.7% (29/30)    96.7% (29/30)
yice_top    mutants, control    75.0% (15/20)    90.0% (18/20)
yice_top    lines, branches     99.46, 99.65%    99.47, 99.65%
=========== =================== ================ ================

The first 1.4 bench (run 67) left port 1's first-decN_last register stuck at
0 alive at 85.0% control, because its skips ran on channel 0 alone; with
the skips on all four channels (run 68) it is killed, and so are the other
hold-off mutants of the draw (the hold register of port 0, the armed
register of port 0, the first-decN_last register of port 3). The survivors
left are older: a root gate's enable held at 1 (7), the reset value of
chan_gain's done (98) and the symbol buffer's read enable held high (112),
whose reasons record R18 gives.

Side by side
============

=============================== ======================= =======================
Figure                          1.3 (run 64)            1.4 (run 71)
=============================== ======================= =======================
top setup at SS, func           +77.0 ps                +73.5 ps
top hold at FF, func            +12.6 ps                +12.6 ps
top setup at SS, shift          +4,560.0 ps             +4,559.9 ps
partition setup, hold           +45.1, +5.9 ps          +45.1, +5.9 ps
flat timing, setup and hold     +45.13, +5.89 ps        +45.13, +5.89 ps
spares used                     0                       106 (12 flip-flops, 29
                                                        NAND2, 16 NOR2, 17 INV,
                                                        16 AOI21, 16 XOR2)
nets rerouted ([frozen])        53 against 1.2          201 against 1.3, 185 of
                                                        them touched by the edit
top wire length                 167,417 um              168,778 um
top chain 17                    883                     895
other top and partition chains  unchanged               unchanged
pass, latency                   4,096, 28 cycles        4,096, 28 cycles
power, sustained, block         83.602 mW               83.635 mW
power, idle, block              1.208 mW (1.45%)        1.242 mW (1.49%)
top cells at synthesis          6,856                   6,880 (for equivalence)
=============================== ======================= =======================

The twelve hold-off registers clock on ungated leaves in every cycle, which
is most of the 34 uW that the idle run gains.

Sign-off runs of 1.4
====================

=== ============================================ ===========================================
Run What                                         Outcome
=== ============================================ ===========================================
65  ``--only frozen`` and ``--only equiv`` on    frozen failed clock_tree on the 12 new
    the top                                      sinks, then passed with them excepted by
                                                 name (7 items); equiv passed (6 items)
66  the top's whole sign-off with the 1.3 bench  every layout check passed (LVS, DRC, IR,
    on the 1.4 sources                           frozen, equiv, slack); bench and gatesim
                                                 failed in skip_fill, skip_full, skip_mid
                                                 and skip_reset, on the RTL and on the
                                                 final netlist alike, as the 1.3 bench
                                                 must; levels read a stale report
67  ``--only lock,design,bench,coverage,         passed; control mutants 85.0% with a
    mutants`` with the first 1.4 bench           survivor in the hold-off (port 1)
68  the same with the skips on all channels      passed; control mutants 90.0%, no
                                                 survivor in the hold-off
69  the top's whole sign-off, ``--record``       30 checks passed, levels failed on a
                                                 stale partition report; figures recorded
70  own checks by hand, with probes              all passed, every probe failed
71  release run, below                           SIGNOFF PASS at both levels
=== ============================================ ===========================================

Release run
===========

Run 71 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit c8eafe2 with ``build/`` empty and a copy of the locked files beside
it, at a fixed four threads a layout job, in 51 minutes. It rebuilt releases
1.0 to 1.3 equal to their checksums (36 files and eight GDS sizes), built
1.4 and gave::

    SIGNOFF PASS yice_chan-1v3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yice_top-1v4: 32 passed; not applicable: antenna, faults

make ended with status 0. The lock check passed at both levels (0 of 2
locked files changed). [frozen] of the top passed against the 1.3 final
top with outline, ports, pins, pin order, base layers and clock tree kept:
cells_added, cells_removed, cells_resized and cells_moved 0, 201 nets
rerouted, and the twelve hold-off registers the only changes of the clock
tree, excepted by name. equiv proved the final netlist equal to the 1.4
synthesis. Every own check passed, with the probes failing as they must:
the census and its probe on the 1.3 top, the chain check and the scan shift
through all 20 chains, the floorplan and geometry check, the layout XOR and
its probe on the 1.2 and 1.3 tops, the four-state reset, gating, pairing and
bypass clock checks, SLVT 0%, cells by kind, power (83.635 mW sustained,
1.242 mW idle, 1.49%), the partition's census and abstract, the port-path
table, the hand-off views with the spare list (630 listed, 106 marked in
use), the listed miss of row C4, and flat timing across the 1.4 top and the
1.3 partition (setup +45.13 ps at SS, hold +5.89 ps at FF, 296 spare clock
pins counted apart). ``r14/release_1v4.md5`` and ``r14/release_1v4.sizes``
hold the checksums of the top's final DEF, netlist and SPEF and the size of
its GDS from this run's build, and the working tree's build equals them.

``HOME= .ci/run`` on a clean clone of commit 23174f1, which records this
run, gave ``ci: 14 passed, 0 failed, 1 listed miss`` in 18 minutes, with the
function steps of the 1.4 top and the 1.3 partition and the listed miss of
row C4.

Review rows L8, C1, C2 and C3 are closed by this run, and the bench part of
row B4 with them. Row C4 stays open in ``signoff/pending`` as
``c4-two-skips``.

What was not run: no test patterns exist, so the hold-off registers are
shifted by the scan check but not tested for faults; the hold-off's
clearing by a core reset cannot be seen at the ports, because the reset
sequence outlasts it, and rests on the RTL and the netlist's equivalence to
it; +test=skip_fill
never times the hold-off's length, because the skip's debit takes the
count to zero.
