=====================================================
R20 Release 1.5: pairing, initialization and resets
=====================================================

Release 1.4 was checked at the ports against the specification and the
interface document, and eleven faults were found: seeds written after a
CTRL.init changed that initialization, a second CTRL.init during a sweep
left entries read as zero, a CTRL.init in the last sweep cycle was lost,
five inputs paired decisions with the samples of other symbols (a decoder
three or more symbols behind, a one-decision symbol after a skip, a skip
within a symbol followed by a skip, two skips in a row as review row C4, and
a skip before the channel was in step as review row L7), the FFT reset
reached the FIFO's read side without a synchronizer on its assertion, the
PLL's reset pin changed at any phase of the reference, and the flow read two
releases of one cell library at FF. Release 1.5 mends all of them in one
change and lays both levels out again from the RTL (specification, section
16). The plan's review is section 7 of the design review (rows D1 to D6).

Plan and review
===============

Two-bit symbol numbers cannot tell a decoder that skipped from one that
lags, so the partition now numbers the symbols of its stream and the
decoder's steps with 12-bit counts (specification, section 6.3). The first
plan was reviewed before the RTL was built on it. The review found six
faults, each with a failing case, and all were taken in:

* D1: a decision after a core reset was in line when its symbol number was
  0, so a decoder waiting at subcarrier 1 could be paired one subcarrier
  off. Every decision is now out of line until the first decN_last after a
  core reset, at the cost of up to one symbol.
* D2: a skipping decN_last whose own buffer was still filling left that
  buffer held, and a skip not at a symbol start has no hold-off. A buffer
  that fills after the decoder has passed or ended it is now freed at once,
  and one decision skips both buffers when both are older.
* D3: at the one decision after a core reset that sets the decoder count, a
  lag of three and a skip of the first symbol held look alike. This is the
  stated range of the pairing, and the row stays open.
* D4: beats of a symbol received without its beat 0 were written into the
  filling buffer of the symbol before. Such a beat now closes that buffer as
  bad.
* D5 and D6: a credit rule's wording, and the port's within-symbol hold-off,
  which now only delays a decision.

RTL
===

``r15/rtl.patch`` changes ``chan_cfg`` (a copy of HINIT and CINIT taken at
the CTRL.init write, which the tables load), ``chan_seq`` (the restart of a
running initialization on every CTRL.init, the counts, the out-of-line flag,
double skips with two debits in consecutive cycles, freeing of a late
buffer, and the beat rule of section 6.1), ``yice_in_fifo`` (the FFT reset
into the read side through a two-stage synchronizer on the core clock, the
read pointer moved up to the stopped write pointer, which an FFT reset no
longer clears and which is kept in Gray code alone) and ``yice_pll_seq``
(the PLL's reset pin from a falling-edge register on clk_ref that copies the
hold term). The func constraints of the top keep their bounds on the two
reset ports, which now reach only reset synchronizers, and no exception
covers the PLL's reset pin.

The partition's stage-0 outcome of each buffer is kept in registered tables
for the four symbol numbers that the next decision can carry, so stage 0
only selects, and the decision's step is applied one cycle later. A first
version that compared in stage 0 missed by 7 ps in synthesis. The partition
grew from 29,297 to 30,001 cells (7,584 to 7,677 registers) and the top from
6,858 to 6,919 (3,211 registers in both).

Bench
=====

``r15/bench.patch`` brings the reference model to the rules of section 6.3
and adds directed scenarios for the eleven faults, each seen to fail on the
1.4 RTL before the mend:

================= ============================================ ==========================================
Scenario          Input                                        Failure on 1.4
================= ============================================ ==========================================
init_seeds        seeds written after CTRL.init; a second      words seeded with the later HINIT; (240 -
                  CTRL.init 40 to 220 cycles later; CTRL.init  g) / 2 zero words; the request lost
                  in the last sweep cycle
lag_stall         a stall while three symbols are dropped at   4,057 words from samples four symbols on
                  beat 0; three symbols without beat 0
skip_paced        the inputs of items 5a, 5b, 6 and 7, one a   8,091 words from other symbols
                  channel, a symbol every 14,000 cycles
skip_late         a skip after a core reset before the         symbol serial 5 paired with serial 1
                  decoder's first decN_last
skip_two          two symbols skipped in a row (row C4)        decN_ready without a credit, then s + 4
                                                               paired with s
lost_half         a symbol's second half lost and the next     symbol 2's beats paired as symbol 1's
                  one's beats without beat 0
skip_open         a one-beat buffer closed in the cycle after  a credit for a buffer to be freed
                  it opened, under a decN_last of its symbol
================= ============================================ ==========================================

A plusarg ``+test=A,B`` now runs scenarios one after the other in one
simulation, each from its own power-up, so the sign-off bench of each level
holds every scenario in its twelve runs, +test=idle, reset_fft, gate and
restart among them, and sign-off simulates them on the synthesized and final
netlists. The partition's bench takes the same runs with ``+clock=core``.
skip_open was written after the partition's mutant run left
``equal_open[2]`` inverted alive, and fails with that mutant by hand in the
four-state simulator, though not in the sign-off command's mutant run.

The partition's sign-off mutant run (run 75) left survivors in chan_seq:
``equal_open[2]`` inverted, which skip_open kills in the four-state
simulator with the mutant made by hand, but not in the sign-off command's
mutant runs of run 79. Only one of its eight trials lands on the one cycle
in which the mutant acts in the four-state simulator, and the sign-off runs
were not traced to see where theirs land. The other survivors are the reset
values of the update_d and end_d delay lines, ``end_now`` stuck at 1 in
chan_tables and a pad bit of a gather word, as since release 1.2 (record
R17), and in run 79 also a buffer's state term of busy stuck at 1. The top's run
(run 76) left a root gate's enable stuck at 1, a port's reset synchronizer
output stuck at 1, the reset value of chan_gain's done and the symbol
buffer's read enable, the last two as in 1.3 (record R18). No new test was
written for those, so they stay as listed weaknesses.

Layout
======

Both levels are laid out from the RTL by ``r15/release.mk`` in about five
minutes on 4 threads: the partition by the floorplan of ``flow/`` (with its
own pin placement) and the stages of release 1.2, the top by the stages of
``flow/`` on the new partition views, and the 1.3 spare groups on each routed
level before its repairs. The flow now names one release of each cell library
(SIMPLE 211120 at FF, where its glob also took 250407), which left the
partition's DEF unchanged on the 1.4 sources, and reads the constraints after
the parasitics in its repair and timing scripts, which moved the partition's
output hold at FF from -10 ps in the flow's own reading to +5.2 ps, where
sign-off read +54 ps.

The flow's final timing, in ps:

=========== ======= ======== ======== ==================
Level       Corner  Setup    Hold     Utilization
=========== ======= ======== ======== ==================
yice_chan   SS      +50.6    +23.6    52.81% with spares
yice_chan   FF      +312.5   +4.2
yice_top    SS      +72.8    +37.0
yice_top    FF      +300.9   +14.9
=========== ======= ======== ======== ==================

Sign-off
========

The sign-off figures of runs 75 and 76, in ps unless marked:

=========================== ============== ==============
Figure                      yice_chan-1v5  yice_top-1v5
=========================== ============== ==============
setup, func, SS             +54.4          +74.3
hold, func, FF              +4.0           +13.7
hold, shift, FF             +4.0           +11.3
static drop, worst rail     0.22%          1.56%
power on the workload run   79.7 mW        326.8 mW
lines, branches             99.46%, 99.07% 99.12%, 99.06%
mutants, all and control    93.3%, 85.0%   93.3%, 90.0%
cells at synthesis          30,007         6,941
=========================== ============== ==============

The partition's clock reaches its registers 211.5 ps after its pin at SS
and 126.6 ps at FF on the mean, 4.3 and 3.2 ps later than in 1.1. Under the
release bars the partition's mutants by its own bench are 93.3% of all and
80.0% of control mutants.

Own checks
==========

Run 77 failed three own checks, each on a cause in the check's input, not in
the design:

* The scan shift of top chain 19 counted 16 shifts for 17 flip-flops. The
  new falling-edge register of the PLL reset passes its bit on in the shift
  cycle, so the chain export now counts a falling-edge flop as no shift.
* The floorplan check found two plain flip-flops: the scan swap skips every
  instance named like ``*rst_sync*``, which took the new reset synchronizer
  of the FIFO for a reset synchronizer with an asynchronous clear. The
  instance is now ``u_rd_fft_sync``, a scan flip-flop on chain 18.
* The power check simulated the 1.0 bench, which expects the first symbol
  after power-up to be paired. It now takes the release's bench, and its
  sustained window lies in the second symbol's passes (41 to 45 us). The
  standard cells draw 66.9 mW there and 1.137 mW idle (1.70%), a figure not
  comparable with 1.4's, whose window lay in the first symbol.

The FIFO reset check first failed on the final netlist, where the
synchronizer's first stage also drives the next scan input; the check now
leaves out scan inputs, which func mode holds off. Run 78 passed every own
check: scan shift through all chains, reset from 100 random RTL starts and 3
of the netlists, gating, pairing with the probe (26 scenarios), surviving
mutants, SLVT 0%, geometry, spare census with its probe, abstract, idle
power, the FIFO reset and PLL reset checks with their probes on 1.4, hand-off
views, and flat timing (setup +54.42 ps and hold +4.03 ps in func, hold
+0.02 ps in shift at FF, 308 spare clock pins counted apart).

The times at the partition's ports around a CTRL.init were read from a
monitor beside +test=init on the 1.5 RTL: the last decision before the
write arrived 31 edges before it, the partition returned to run 261 edges
after it, and the next decision arrived 290 edges after it.

The time from the release of rst_n to fft_ready was read from +test=idle on
the RTL of both releases: lock 42.2 reference cycles after the release on
each, and fft_ready 29.6 reference cycles after lock on 1.5 against 29.4 on
1.4, one clk_fft cycle later.

Release run
===========

Run 79 ran ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit ba013ba with ``build/`` empty and the locked files beside it, in
64 minutes. It gave SIGNOFF PASS for yice_chan-1v5 (29
checks) and yice_top-1v5 (31 checks) with the lock and record
checks passing, every own check passed with each probe failing as it must,
and make ended with status 0.

Not run
=======

The earlier releases were not rebuilt at this commit (their targets run at
commit c81b56a). CI was not run on a clean clone of commit ba013ba: a
first attempt on the commit before failed on the chained run of skip_paced
and skip_open, which the bench fix of commit ba013ba mends, and was stopped. No gate-level run
with delays, no test patterns and no SRAM or PLL layout exist, as before.
