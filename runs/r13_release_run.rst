=====================================================
R13 Release run of release 1.0
=====================================================

Run 24 cloned commit 11f25db into an empty folder, linked an
empty ``build/`` and ran ``make signoff SIGNOFF_ARGS=--release`` once, with
the sign-off command's release bars, which require every check to run and
nothing to stand open. It rebuilt both levels from the RTL to GDS through the
ECO stage, signed both off, built the hand-off views and ran every own check,
then flat timing, in 49 min 34 s. ``make signoff`` ended with exit status 0.

::

    SIGNOFF PASS yice_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yice_top: 31 passed; not applicable: frozen, antenna, faults
    pass: utilization 52.70% within 1 point of 52%
    pass: no negative slack, every loaded net annotated and every register clocked, in func and shift at SS and FF

Both reports carry ``release: true`` and name no check as not run. The
record check compared every figure with run 23's and passed at both levels,
so the layout of run 23 was rebuilt within 2%.

Timing
======

The table gives each level's worst slack from the sign-off command, in ps.
TNS is 0 in every mode and corner at both levels.

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +54.1        +39.0        +5,556.5     +39.0
yice_chan   FF      +346.0       +0.9         +5,759.5     +0.9
yice_top    SS      +97.7        +34.0        +4,559.5     +34.0
yice_top    FF      +277.2       +12.4        +4,814.4     +12.4
=========== ======= ============ ============ ============ ============

Flat timing across both levels, with each copy's parasitics, found setup
+54.1 ps and hold +34.0 ps at SS, and setup +277.2 ps and hold +0.9 ps at FF
in func, nothing worse than the levels alone. The thinnest hold at FF is the
partition's SRAM write enable (``u_tables.cmd_we[1]`` to ``u_mean1``), on the
typical-only SRAM view derated by 10%, so that margin is an estimate. The
top's thinnest hold is an FFT input to the beat register, as in R11.

Other figures
=============

=============================== ================================ ===============================
Figure                          yice_chan                        yice_top
=============================== ================================ ===============================
cells at synthesis              31,852                           6,772 (134,180 in all)
placed cells                    37,451                           11,568
utilization                     53.36% routed, 52.70% placed     86.3% (macros included)
static drop                     VDD 0.33%, VSS 0.31% (limit 1%)  VDD 1.59%, VSS 1.62%,
                                                                 VDDPLL 0.11% (limit 2%)
power, workload, TT             82.6 mW                          338.8 mW
clock latency, skew, port skew  207.2, 27.0, 14.9 ps             578.5, 52.8, 30.1 ps
DRC                             0 in the sampled windows         0 in the sampled windows
lines, branches covered         99.69%, 99.46%                   99.23%, 99.30%
mutants, all and control        93.3%, 80%                       96.7%, 85%
latency, pass                   28 cycles, 4,096 cycles          28 cycles, 4,096 cycles
=============================== ================================ ===============================

Under the release bars the partition's extra bench does not count, so its
control mutants are the main bench's 80%.

Own checks
==========

Scan shift passed through all 20 chains (1,896, 1,896, 1,896 and 1,893
flip-flops in each partition, and 880, 879, 1,382 and 16 at the top). The
four-state reset run and 100 random starts of the RTL and 3 of the placed
netlist held the core reset until its release. The gating check passed 11
runs. The SLVT share is 0% at both levels. The idle run's standard-cell power
was 1.31% of the sustained run's (1.212 mW against 92.370 mW). The floorplan
and geometry checks passed, utilization included. The hand-off views of both
levels were built and read back; their sizes are below, in bytes.

=================== ============== ==============
View                yice_chan      yice_top
=================== ============== ==============
GDS                 59,516,780     84,791,342
LEF                 195,118        70,716
Liberty SS          443,228        314,219
Liberty TT          440,393        313,778
Liberty FF          440,251        313,256
netlist             8,668,951      5,435,232
SPEF                47,400,015     18,478,718
SDC func            76,334         133,547
SDC shift           76,151         131,281
=================== ============== ==============

``make ci`` on the same commit, in a clean checkout with an empty HOME,
ended with ``ci: 9 passed, 0 failed``.

Not checked here: the DRC deck ran on the windows that the sign-off command
samples, no run with SDF delays counted glitch power, and the SRAM and PLL
figures rest on their views.
