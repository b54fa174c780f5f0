=====================================================
R16 Sign-off runs of release 1.1
=====================================================

Runs 29 to 33 are ``make signoff`` from a clean clone with an empty
``build/``. Each rebuilds release 1.0 and compares it with run 24, builds
release 1.1 by the ECO stage, signs both levels of 1.1 off and runs every own
check on the 1.1 layouts.

Failed runs
===========

=== ========= ============================================================ ==========================================
Run Commit    Seen                                                         Fix
=== ========= ============================================================ ==========================================
29  6f6bd71   ``equiv``: files.synth: there is no file                      the 1.1 sign-off targets resynthesize the
              build/eco/flow/yice_chan/1_synth.v                           1.1 RTL first (26e1b5e); stopped
30  d8487e9   ``constrained``: 1 outputs have no set_output_delay: debit   a patch to a copy of the partition's
                                                                           constraints adds debit to the spine
                                                                           outputs (2dcf161); stopped
31  2dcf161   top ``parasitics``: 40 of 12033 loaded nets have no or       the new station registers take the
              partial parasitics; ``power``, ``ir``: instance              escaped brackets of the 1.0 names
              g_spine\[3\].u_llr_mid.control_out\[2\]$_DFF_P_:SI not      (bf037e0)
              found
32  bf037e0   SIGNOFF PASS at both levels, figures recorded; own checks:   every 1.1 constraint file is a product of
              utilization 53.37%, and no rule for the 1.1 shift SDC of     the patched sources (d9fe93c)
              the hand-off
33  d9fe93c   SIGNOFF PASS of the partition under the release bars; the    more room on the disk, and the release run
              run ended during the top's checks when the disk filled and   started again detached from the shell
              the shell that had started it was restarted
=== ========= ============================================================ ==========================================

The partition's new registers have no brackets in their names, so run 31
signed the partition off. A release run started at commit 3e2cbf3 was stopped
once run 32's missing hand-off rule was found; it decided nothing and has no
row. The integration run (``make ci``) at commit d9fe93c, beside run 33,
passed 12 of its 13 steps: the top's mutant check stopped inside the sign-off
command (FileNotFoundError on its own proof.json, in its mutants/proofs
folder), which the same check of runs 31 and 32 did not.

Run 34, the release run
=======================

Run 34 cloned commit 66bab18 into an empty folder, linked an empty
``build/`` and ran ``make signoff SIGNOFF_ARGS=--release``. The commits after
d9fe93c change documents and records only.

Release 1.0 was built again first, and ``make release-1v0`` compared it with
run 24::

    build/flow/yice_chan/7_final.def: OK
    build/flow/yice_chan/7_final.v: OK
    build/flow/yice_chan/7_final.spef: OK
    build/flow/yice_top/7_final.def: OK
    build/flow/yice_top/7_final.v: OK
    build/flow/yice_top/7_final.spef: OK
    build/flow/yice_chan/7_final.gds: 59516780 bytes
    build/flow/yice_top/7_final.gds: 84791342 bytes

The final DEF, netlist and SPEF of both levels equal those of run 24 byte for
byte, so every figure that sign-off records from them equals run 24's too.
The GDS carries a time stamp and is compared by size.

Release 1.1 was then built by the ECO stage, from the rebuilt 1.0 layouts,
and signed off. Both levels gave SIGNOFF PASS under the release bars, with
every check run and nothing open (``runs/yice_chan_1v1_signoff.txt``,
``runs/yice_top_1v1_signoff.txt``)::

    SIGNOFF PASS yice_chan-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yice_top-1v1: 32 passed; not applicable: antenna, faults

[frozen] passed at both levels against the 1.0 final DEF, equiv proved each
final netlist equal to the 1.1 RTL resynthesized, the record check compared
every figure with run 32's, and the top's levels check read the 1.1
partition's report.

Timing
======

The table gives each level's worst slack from the sign-off command, in ps.
TNS is 0 in every mode and corner at both levels.

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +54.1        +39.4        +5,510.7     +39.4
yice_chan   FF      +321.3       +9.8         +5,734.7     +9.8
yice_top    SS      +77.1        +34.0        +4,559.0     +34.0
yice_top    FF      +276.5       +12.6        +4,814.6     +12.6
=========== ======= ============ ============ ============ ============

The partition's thinnest hold is an SRAM address input, ``u_tables.u_mean0``
``addr_in[1]``, +9.8 ps at FF on the typical-only SRAM view, so every SRAM
input has at least 5 ps (1.0: +0.9 ps at a write enable). The top's slowest
path ends at a port's ready register, +77.1 ps at SS (1.0: +97.7 ps). Flat
timing across both levels found no negative slack, setup +54.1 ps and hold
+34.0 ps at SS and +276.5 ps and +9.8 ps at FF in func, with every loaded net
annotated and every register clocked (``runs/flat_1v1_rebuild.txt``).

ECO
===

The figures of sign-off's [frozen] check are below. The stage's own records
are in ``runs/eco_1v1_summary.txt``.

=========== ====== ======= ======= ===== ========
Level       Added  Resized Removed Moved Rerouted
=========== ====== ======= ======= ===== ========
yice_chan   65     0       0       0     101
yice_top    81     0       0       0     139
=========== ====== ======= ======= ===== ========

Other figures
=============

=============================== ================================ ===============================
Figure                          yice_chan                        yice_top
=============================== ================================ ===============================
cells at synthesis              31,800                           6,856 (134,010 in all)
placed cells                    37,516                           11,649
utilization                     53.37%                           86.3% (macros included)
static drop                     VDD 0.33%, VSS 0.31%             VDD 1.59%, VSS 1.62%,
                                                                 VDDPLL 0.11%
power, workload, TT             82.6 mW                          338.8 mW
DRC                             0 in the sampled windows         0 in the sampled windows
lines, branches covered         98.80%, 98.46%                   98.61%, 98.31%
mutants, all and control        93.3%, 80%                       93.3%, 80%
latency, pass                   28 cycles, 4,096 cycles          28 cycles, 4,096 cycles
=============================== ================================ ===============================

Coverage and mutants count the sign-off bench's 12 runs alone under the
release bars. The surviving mutants are the partition's leading-one bit at
abs(H)^2 = 2^23 (killed by +test=hinit_min beside the bench), two terms of
its busy output (killed by its own bench, chan_busy_tb), a constant and two
reset values of its delay lines (the reset branch: each stale bit moves in
step with a valid bit of 0 and reaches no port), and at the top a root gate
held open and a sample-want term of the gating, a bit of the port's flight
counter (killed by +test=restart beside the bench), the reset value of
chan_gain's done (R09), and two that were not traced here: the clock mux's
input from the lock synchronizer's clock held low, and a read enable of the
symbol buffer held high.

Own checks
==========

Scan shift passed through all 20 chains, the new registers among them. The
four-state reset run and 100 random starts of the RTL and 3 of the final
netlist held the core reset until its release. The gating check passed 11
runs and the pairing check all 20 runs. The SLVT share is 0% at both levels,
the idle run's standard-cell power 1.31% of the sustained run's, and the
hand-off views of release 1.1 were built and read back. The floorplan check
failed on one item alone, as in run 32::

    FAIL: utilization 53.37% within 1 point of 52%

which stands in ``signoff/pending`` (record R14), so ``make signoff`` ended
with a failure after 59 min 31 s.
