=====================================================
R18 Release 1.3: spare cells in the base layers
=====================================================

Release 1.3 adds spare groups to the final layouts of release 1.2 at both
levels as an ECO, in its own targets (``r13/release.mk``) and build folder
(``build/r13``), so that a later fix can be made in metal alone. No RTL,
constraint, outline, pin, clock tree or placed 1.2 cell changes. The plan is
section 14 of the specification and its review is the section "Review of the
release 1.3 plan" of the design review (rows B1 to B5).

Hold-off trial
==============

``make r13-trial`` applies the sketch ``r13/l8_trial.patch`` to a copy of the
1.2 sources and synthesizes its module ``yice_port_holdoff`` alone, with
every library cell barred but the kinds of a spare group. One decision port
takes the cells below, and synthesis met the core clock with 264 ps to spare.

====================== ===== ==================
Cell                   Count Spare that it takes
====================== ===== ==================
DFFHQNx1_ASAP7_75t_R   1     SDFHx1_ASAP7_75t_R
NAND2x1_ASAP7_75t_R    4     the same
INVx1_ASAP7_75t_R      3     the same
NOR2x1_ASAP7_75t_R     2     the same
AOI21x1_ASAP7_75t_R    2     the same
OAI21x1_ASAP7_75t_R    1     the same
XOR2x1_ASAP7_75t_R     1     the same
====================== ===== ==================

The hold-off register is on the port's ungated core clock. It is set by an
accepted decision at a symbol start whose symbol is not the one after the
last decN_last, and cleared by the skip's debit, or by the decision leaving
the block where no debit comes, or by reset; it gates the D input of the
port's ready register. A directed test of the module alone
(``r13/l8_trial_tb.sv``) passes and failed once on a copy that ignores the
debit.

The sketch was also run by hand in the full bench on the 1.2 sources (20
runs with the pairing probe), outside make and not repeated since. It
closes the boundary case (+test=skip_fill erases 1 decision, where the bench
expects 4), and it is not the 1.4 design. Weaknesses found in that run and by
reading, for the plan of 1.4:

* a skip within a symbol is not closed: +test=skip_mid still loses the first
  four decisions of the symbol after next;
* the acceptance rules change: +test=skip_full, skip_twice and skip_reset
  fail the bench's pacing check (the next decision 9 cycles after the last,
  not 2), and +test=skip_unseen fails it at 31 cycles, since with no debit
  the hold-off waits for the decision to leave;
* a debit from a skip on the decN_last before, arriving inside the window,
  ends the hold-off early; not studied further;
* the metal-only fix taps accept, dec_sym, three bits of the decision port
  register, the spine's debit, the port's pending flag and rst_n, and cuts the
  ready register's D net. Synthesis of 1.2 may have merged or renamed some
  of them, which the 1.4 plan must check in the 1.3 netlist;
* the count is of the module alone and leaves out any merging with the
  port's own gates, which could move it by a cell or two.

ECO stage
=========

``eco/start.tcl`` reads the 1.2 final DEF of a level with the 1.3 views, and
``r13/spares.tcl`` takes the filler out, locks every 1.2 cell, places the
groups of section 14 of the specification on their grid points, ties every
input, legalizes the spares alone, and routes the tie nets by incremental
global and detailed routing. The stages of the 1.2 top follow: extracted
timing at SS and FF, the repair stage, which changes nothing unless a limit
fails, filler, extraction and final timing.

=========================== ================= =================
Figure                      yice_chan         yice_top
=========================== ================= =================
groups                      28                42
spare cells                 420               630
spare flip-flops            56                84
largest legalization move   2.4 um            8.3 um
router violations           0                 0
nets routed, tie nets       28                42
other nets whose wires the  22                11, one of them a
router changed                                clock net
repair after the ECO        none, nothing     none, nothing
                            failed            failed
=========================== ================= =================

The flow's final timing of 1.3 equals 1.2's: the partition +35.3 ps setup
at SS and +6.0 ps hold at FF, the top +72.4 ps and +14.3 ps, and the clock
latency from 180.7 to 285.5 ps at SS and 106.5 to 182.2 ps at FF in both.
The partition's abstract keeps the 174 pins and 10 obstructions of 1.2
(``make r13-check-abstract``).

Census
======

``make r13-check-census`` on the final layouts gave the figures below. Reach
is the largest distance from a logic cell to the farthest cell of its
nearest group.

=========================== ================= ===============================
Figure                      yice_chan         yice_top
=========================== ================= ===============================
groups, cells, flip-flops   28, 420, 56       42, 630, 84
inputs on their group's tie all               all
outputs open, dont_touch    all               all
reach (at most 40 um)       33.8 um           37.0 um
port spares within 20 um    -                 20 to 36 flip-flops and 10 to
                                              17 AOI21 a port (needed 2 and 4)
port spare flip-flop to an  -                 11.3 um at most (36 flip-flops)
ungated-leaf sink
=========================== ================= ===============================

``make r13-check-census-probe`` deletes, in a copy of each layout in memory,
the group whose loss leaves the largest reach, and the census then failed as
it must: in the partition without ``spare_g04`` (a lower channel) the reach
rose to 69.7 um, and at the top without ``spare_g00`` (the south end of the
spine) to 57.1 um.

The floorplan and scan check counts the spare flip-flops apart (56 and 84,
equal to the census) and found every one of the 7,584 and 3,165 other scan
flip-flops on a chain. The partition's utilization on its final layout is
52.76% (1.2: 52.64%).

Bench
=====

Release 1.3 changes no RTL, so the bench is not locked, and three of the
main bench's twelve runs take in checks that stood only beside it
(``r13/bench.patch``, on ``tb/yice_tb.sv`` alone). No run, check or
assertion was removed.

================= ================================================== ===================
Run               Added check                                        Kills
================= ================================================== ===================
+test=gain        channel 0 reads abs(H)^2 = 2^23 in at least 2,048  partition 0
                  valid decisions, as +test=hinit_min does
+test=drop        a register write and samples at closed root gates, top 100
                  a symbol cut short and one with a hole, the decoders
                  idle, as +test=gate does; no stall, every word of the
                  broken symbols erased
+test=lock_loss   ends in shift mode: clk_core_out follows clk_ref     top 25
                  for 32 reference cycles, as the bypass clock test
                  does
================= ================================================== ===================

The figures below count the main bench alone, as the release bars do. The
1.2 column is from runs 57 and 59 and the 1.3 column from the release run,
run 64. The draws follow the RTL, which 1.3 does not change, so both
releases are judged on the same mutants.

=========== =================== ============= ================ ================
Level       Figure              1.1 (run 34)  1.2              1.3
=========== =================== ============= ================ ================
yice_chan   mutants, all        93.3%         90.0% (27/30)    93.3% (28/30)
yice_chan   mutants, control    80%           80.0%            80.0% (16/20)
yice_chan   lines, branches     98.80, 98.46% 98.79, 98.36%    100%, 100%
yice_top    mutants, all        93.3%         93.3%            96.7% (29/30)
yice_top    mutants, control    80%           70.0% (14/20)    75.0% (15/20)
yice_top    lines, branches     98.61, 98.31% 98.60, 98.24%    99.46, 99.65%
=========== =================== ============= ================ ================

The top's control mutants stay below 1.1's, and the item stands in
``signoff/pending``. Each survivor left was run with a copy of the bench
that logs every port in every cycle (clk_core_out, fft_ready, decN_ready,
llrN_valid and every change of llrN_data), in all 20 runs from the mutant
check's start state, and every trace equalled the unmutated design's:

* partition 3 (of all mutants), bit 17 of a gather word's mean, a pad bit that goes back to
  the SRAM and that no read of the old mean takes;
* partition 31 (all) and 104 (control), the reset value of the update_d delay line, and 101,
  that of end_d: reset lasts at least 32 clocked cycles and the bits travel
  with valid low, so they can change llr_data only while it is not valid
  (101 is a control mutant);
* partition 93 (control), cmd_group on a reread, which is read only with cmd_read or
  smp_read, and a reread sets neither;
* partition 105 (control), busy held high, so that the gates never close, which shows
  only in power; the partition's own bench (chan_busy_tb) catches it;
* top 7 (of all mutants) and 113 (control), a root gate's enable and its
  activity held at 1, and 93 (control), a bit of a port's flight counter:
  these change only when a root gate closes. A
  port credit means a full buffer, which keeps its channel busy, so
  decN_ready never waits on a gate, and the one-cycle earlier delivery of
  the first beat or write after idle reaches no port. The own gating check
  sees them through probes inside the design, which the sign-off bench may
  not use;
* top 96 (control), the reset value of chan_gain's done, which a slot load clears
  before any read;
* top 109 (control), the symbol buffer's read enable held high, which
  reloads the head buffer's word and never meets a write (record R17);
* top 111 (control), the reset value of update_d, as for 31 and 104.

The top's uncovered lines are ``yice_pll_seq`` lines 77 to 81, lock lost
while the clock is being opened, which no run drives. The gating check (11
runs), the pairing check (20 runs) and the bypass clock test pass with the
new bench.

The port traces were made with a copy of the bench outside the project,
which is not kept; the survivor figures above are the sign-off command's.

Side by side
============

Cells and leakage at TT come from ``make r13-check-kinds``, power from the
own power check of the whole block, timing, insertion delay and utilization
from the sign-off command (1.2 run 59, 1.3 run 64), and the SRAM input hold
from the flow's timing at FF on the final layout of each release. Insertion
delay is the clock arrival at the registers' clock pins in func, the mean
from the sign-off command and the range from the flow.

=============================== ======================= =======================
Figure                          1.2                     1.3
=============================== ======================= =======================
partition utilization, final    52.64%                  52.76%
partition registers             7,584                   7,584
partition clock gates, buffers  90, 290                 90, 290
partition hold buffers          1,512                   1,512
partition other buffers         1,986                   1,986
partition inverters, logic      7,456, 14,902           7,456, 14,902
partition spare cells           0                       420 (56 flip-flops)
partition cell area             5,531.4 um2             5,581.2 um2
partition leakage, TT           11.2 uW                 11.2 uW, of which
                                                        spares 46.2 nW
top spare cells                 0                       630 (84 flip-flops)
top cell area                   1,894.0 um2             1,968.7 um2
top leakage, TT                 3.0 uW                  3.1 uW, of which
                                                        spares 69.4 nW
power, sustained, block         83.600 mW               83.602 mW
power, idle, block              1.208 mW (1.44%)        1.208 mW (1.45%)
setup at SS, partition and top  +45.1, +77.1 ps         +45.1, +77.0 ps
hold at FF, partition and top   +5.9, +12.6 ps          +5.9, +12.6 ps
SRAM input hold at FF (flow)    +13.5 ps                +13.5 ps
insertion delay, SS             216.3 ps mean,          216.3 ps mean,
                                180.7 to 285.5 ps       180.7 to 285.5 ps
insertion delay, FF             128.9 ps mean,          128.9 ps mean,
                                106.5 to 182.2 ps       106.5 to 182.2 ps
flat timing, setup and hold     +45.13, +5.89 ps        +45.13, +5.89 ps
static drop, partition          0.22%, 0.21%            0.22%, 0.21%
static drop, top VDD, VSS       1.55%, 1.58%            1.55%, 1.58%
spare groups, reach             -                       28, 33.8 um; 42, 37.0 um
=============================== ======================= =======================

The spares add 49.8 um2 to the partition (0.12 point) and 74.7 um2 to the
top. Their leakage is 0.4% of the partition's standard cells, and the tie
nets carry no activity, so the sustained and idle power move by 2 uW. The
sign-off figure of SRAM input hold at FF in 1.2 was +10.8 ps (R17); the
flow reads the same paths 2.7 ps better, and equal in both releases, and
the sign-off hold items of 1.3 equal 1.2's at every corner and mode.

Sign-off runs of 1.3
====================

=== ============================================ ===========================================
Run What                                         Outcome
=== ============================================ ===========================================
60  ``signoff run signoff/yice_chan_1v3.toml``   29 checks passed, frozen among them (56
    on the working tree, 1.2 bench               clock tree changes allowed, placement
                                                 passed with the filler unlisted); failed
                                                 record, for want of a row
61  ``signoff run signoff/yice_top_1v3.toml      30 passed, frozen with 84 changes allowed;
    --record``                                   failed levels, which read run 60's
                                                 report; figures recorded
62  ``signoff run signoff/yice_chan_1v3.toml     SIGNOFF PASS, 29 checks; figures recorded
    --record``
63  own checks by hand: census and its probe,    all passed; the probes of the floorplan
    geometry, kinds, flat timing, hand-off,      and flat checks failed as they must (a
    scan, reset, SLVT, power, and probes of      census of 55 flip-flops against 56 in the
    the spare counts                             partition, and a count of 0 against the
                                                 308 spare clock pins of the flat design)
64  release run, below                           SIGNOFF PASS at both levels
=== ============================================ ===========================================

Short runs of ``--only frozen`` on each level came first and passed, the
partition with 56 clock tree changes allowed and the top with 68, before
the port groups rose from two to four a port after the trial.

Release run
===========

Run 64 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit c985409 with ``build/`` empty and a copy of the locked files beside
it, at a fixed four threads a layout job. It rebuilt releases 1.0, 1.1 and
1.2 equal to their checksums (26 files and six GDS sizes), built 1.3 and
gave::

    SIGNOFF PASS yice_chan-1v3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yice_top-1v3: 32 passed; not applicable: antenna, faults

The lock check passed at both levels (0 of 2 locked files changed), and
[frozen] passed at both with every 1.2 cell in place (cells_removed,
cells_moved and cells_resized 0; 420 and 630 cells added; 50 and 53 nets
rerouted, the tie nets among them). Every own check passed: the census of
both levels and its probe, cells by kind, scan shift through all 24
chains, the four-state reset with all bank gates held shut and 100 random
starts of the RTL and 3 of the netlist, the gating check in 11 runs, the
pairing check in 20 runs, the bypass clock test, SLVT 0% at both levels,
the idle run at 1.45% of the sustained run, the floorplan and geometry
checks with 56 and 84 spare flip-flops counted apart, the abstract check
(174 pins and 10 obstructions equal to 1.2's), the hand-off views with the
spare lists (420 and 630 cells, as in the census), and flat timing across
both levels (setup +45.13 ps at SS, hold +5.89 ps at FF, 308 spare clock
pins counted apart, as in the census). make ended with exit status 0 after
57 minutes. ``r13/release_1v3.md5`` and ``r13/release_1v3.sizes`` hold the
checksums of its final files, and the working tree's own build gave the same.
Its summaries are in ``runs/yice_chan_1v3_signoff.txt`` and
``runs/yice_top_1v3_signoff.txt``, and its pictures of the final layouts
with the spare groups marked in red are ``runs/yice_chan_1v3_spares.png``
and ``runs/yice_top_1v3_spares.png``.

``HOME= .ci/run`` on a clean clone of commit b80c9d8, the records of run 64,
gave ``ci: 14 passed, 0 failed`` in 18 minutes, with the function steps on
the 1.3 configurations. A first attempt before it was started twice in one
folder, so that the two runs removed each other's files; it was discarded.

Not checked
===========

* The L8 hold-off itself is not part of 1.3 and was not reviewed as a
  design; its weaknesses are listed above.
* No test shows that a fix can be routed to the spares in metal alone; the
  census checks their number, kinds, ties and distances only.
* The spare flip-flops' QN outputs are open and their state is unknown in
  four-state simulation, which no check judges because nothing reads them.
