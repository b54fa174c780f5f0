=====================================================
R14 The ECO of release 1.1
=====================================================

Release 1.1 (section 12 of the specification) is built by the scripted ECO
stage ``eco/release.tcl`` on the final layouts of release 1.0, with the edits
``eco/chan_edit.tcl`` and ``eco/top_edit.tcl``. Runs 25 to 27 were made in a
working tree while the stage was written, each from the 1.0 layout that
``make gds`` rebuilds, and decided its form.

Run 25: the credit logic
========================

The first partition edit followed the 1.1 plan to the letter: a skip on a
decN_last returned no credit. The edit took that credit out of the 1.0
logic's next values of ``credit`` and ``credit_pending`` with gates ahead of
their D pins. Those nets arrive late (the beat's close and the 1.0 total), and
the stage's timing after the edit read::

    u_seq.credit_pending[2]$_SDFF_PP0_/D   1133.1 required  1210.9 arrival  -77.9 (VIOLATED)

Faster gates in LVT and a two-level select left -17.6 ps, and only a repair
that resized 1.0 cells closed it. The RTL was changed instead: every skip
sends a debit, and a skip on a decN_last keeps the credit that 1.0 returns, so
the port's count is the same and the credit logic is untouched. The bench's
model and probe follow this rule, written into the specification first.

Run 26: the port's count at the top
===================================

The first top edit subtracted the debit from the count's next value at its D
pins. That value is late, because the accepted decN_last comes from the
decision port through the 1.0 hold buffers, and the top read -120.3 ps at SS.
The edit now subtracts the debit where the 1.0 logic reads the count, from the
count's own register, and takes the new count's sign ahead of the hold
buffers before the D pin. The stage's repairs also padded narrow hold
endpoints of 1.0 paths with buffers, which cost one port path 72 ps of
setup; the repairs now touch only the ECO's cells and the nets that the edit
changed.

Run 27: own checks on the 1.1 layouts
=====================================

The floorplan check failed on the partition's three new registers, which
were plain flip-flops beside the scan chains::

    FAIL: no plain flip-flop left beside the reset synchronizers (3)
    FAIL: utilization 53.37% within 1 point of 52%

Every new register at both levels is now a scan flip-flop spliced into the
chain of a neighbour on its clock leaf, and the scan shift passes through all
20 chains (1,896 flip-flops in each partition chain). The utilization of the
1.1 final layout stays 53.37%. Release 1.0 gave 52.70% at placement, which
its check judged, and 53.36% routed. The ECO adds 0.01 points and cannot
remove a 1.0 cell, so the miss stands in ``signoff/pending``.

Figures
=======

The table gives the stage's own figures, one corner a session, from its
record ``6_eco_summary.rpt`` in the form that run 34 rebuilt (ps).

=========== =================== ========== ==========
Level       Figure              1.0 start  1.1 ECO
=========== =================== ========== ==========
yice_chan   setup WNS, SS       46.2       46.6
yice_chan   hold WNS, FF        2.3        9.3
yice_top    setup WNS, SS       93.8       72.4
yice_top    hold WNS, FF        14.2       14.3
=========== =================== ========== ==========

The partition gained 65 cells, the top 81, and no cell of 1.0 was moved,
resized or removed. The two SRAM write enables under 8 ps of hold at FF in the
stage's timing (``u_tables.u_mean1`` at 2.3 ps and ``u_tables.u_est1`` at
5.1 ps) each got a buffer. Not checked here: a skip and a beat 0 in the same
partition cycle, which no run can aim at from the ports.
