=====================================================
R17 Release 1.2: area recovery of the partition
=====================================================

Release 1.2 builds the partition again from the 1.1 sources with the RTL
patch of ``eco/rtl_1v2.patch`` (nine clock-gated register banks), in its own
targets (``r12/release.mk``) and build folder (``build/r12``), and keeps the
1.1 top layout. The plan is section 11 of the architecture and its review is
the section "Review of the release 1.2 plan" of the design review.

Rebuilds of 1.0 and 1.1
=======================

``make release-1v0 release-1v1`` at commit 727b088 with the working tree of
commit 51e0637 (the flow's ECO stage with its hold hook, the 1.1 synthesis
stamps on the patched sources) rebuilt release 1.0 equal to run 24 and
release 1.1 equal to the checksums of ``eco/release_1v1.md5`` (taken from a
rebuild of commit 0f49214 whose files equalled run 34's): final DEF, netlist
and SPEF of both levels, the partition's LEF and three timing views, and the
GDS sizes.

Levers, each measured in the flow
=================================

Runs 35 to 41 were made in a working tree on the 1.2 partition, with the
flow's own timing (slack in ps, utilization as the floorplan check computes
it).

=== ================================================ =============================================================
Run Change                                           Measured
=== ================================================ =============================================================
35  first 1.2 layout: chains restitched after the    hold repair at margins of 5 ps padded 412 buffers for 2 ends
    tree in clock-leaf order, one margin of 5 ps
36  hold margins by endpoint class, set as clock     still 148 buffers for 3 ends; with ``-hold_missed_only``
    uncertainty on the registers' and SRAMs' clock   (the layout hook ``repair_hold_missed``), 5
    pins
37  the 1.1 RTL, no clock gates, with the levers     routed utilization 52.951%: within the target by 0.05 point
    of runs 35 and 36
38  clock gates (RTL patch), one tree pass           tree depth 6 to 7, gated registers 30 to 40 ps late
39  gated subtrees built apart, tapped on the main   latency of gated and free leaves matched per gate
    tree where the mean arrivals agree
40  each gate at the centroid of its registers,      utilization 52.356% after the tree, 204 hold buffers
    gated leaves of 48 within 80 um
41  the full 1.2 partition to its final layout       utilization 52.370% routed; SS setup +50.3, hold +24.1;
                                                     FF setup +332.2, hold +4.3; router 0 violations
=== ================================================ =============================================================

Rejected in the same runs: ``set_max_fanout`` (0.013 point less area,
setup from +46 to +39 ps) and ``repair_timing -recover_power`` (10 um2 less,
setup from +38 to +21 ps). Register polarity and downsizing were not tried:
the gates and the hold margins reached the target first.

Hold margins by endpoint class come from pairs of the flow's and the sign-off
command's hold on the same 1.1 final layout at FF (largest gap among near-
critical ends): at global route, register data 10.7 ps, scan inputs 11.1 ps,
SRAM inputs 13.3 ps; extracted, 3.3, 2.3 and 7.3 ps. The 1.2 settings
(``r12/settings.tcl``) are 0 ps at the tree, 3 ps (registers and scan) and
10 ps (SRAM inputs) at global route, and 4 and 13 ps after extraction, with
the SRAM input hold step at 8 ps. The SRAMs' clock buffers are fed two levels
above the nearest ungated leaf; in 1.1 the SRAMs were clocked about 45 ps
after the registers at FF, the cause of its 831 SRAM hold buffers.

Side by side
============

Figures of 1.2 from run 41 (flow) and run 44 (sign-off command); 1.0 from
run 24, 1.1 from run 34. A dash is a figure not measured for this record.

=============================== ================ ================ ==================
Figure                          1.0              1.1              1.2
=============================== ================ ================ ==================
utilization placed              52.70%           52.70% (1.0)     52% (flow report)
utilization routed (final)      53.36%           53.37%           52.37%
registers                       --               --               7,584
clock gates (bank)              0                0                9
hold buffers                    2,711            --               278
clock buffers                   --               --               409
other buffers                   --               --               1,505
inverters                       --               --               7,500
logic                           --               --               15,177
synthesis cells                 --               31,794           29,297
setup at SS (sign-off)          --               +54.1 ps         +58.6 ps
hold, worst (sign-off)          --               +9.8 ps (FF)     +4.3 ps
=============================== ================ ================ ==================

Hold buffers of 1.0 by class (section 11): 1,012 at scan inputs, 831 at SRAM
inputs. Power in the sustained and idle runs, leakage, the SRAM input hold
and the insertion delay of 1.2 were not measured by the end of this session.

Sign-off runs of 1.2
====================

Run 42, ``make signoff-r12-top SIGNOFF_ARGS=--release`` at commit 51e0637,
passed every physical check of the partition (slack, corners, equiv against
the 1.2 synthesis, lvs, drc, routing, electrical, grid, parasitics) and
failed every RTL check (design, bench, coverage, mutants, gatesim, rtl,
power, ir) because the clock gate's module was not among the partition's
sources, and ``record`` for want of a recorded row; the top did not run.
Commit 72f41c7 lists the module; the design check then passed alone.
Run 43 asked for ``--release --record`` together, which the command refuses.
Run 44, ``make signoff-r12-top SIGNOFF_ARGS=--record`` at commit 72f41c7,
recorded the partition's figures in ``runs/signoff.csv``: 26 checks passed
(among them bench with latency 28 and pass 4,096 cycles, coverage with lines
98.8% and branches 98.4%, gatesim, equiv, slack, corners, power at 80.2 mW,
ir, drc, lvs), setup +58.6 ps, hold +4.3 ps. Two failed::

    FAIL  mutants  control: 60 % (at least 70), 12 of 20 caught
          note: all: 83.3% by the design's own bench alone
          note: survivors were not tried ...: a cell that cannot be modelled, $mem_v2
    ERROR rtl      read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Both come from the same cause, read from the messages: the banks behind the
new clock gates are written in the patch as arrays on a gated clock, which
the RTL reader keeps as a memory ($mem_v2) that neither the rtl check nor the
mutant prover can model. The fix is in the patch's RTL (the banks written as
registers, as in 1.1); it changes the synthesis and so the layout, and was
not made in this session. The top's 1.2 sign-off did not run, since its
target waits for the partition's.
