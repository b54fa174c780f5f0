=====================================================
R02 First placement of both levels
=====================================================

Both levels were placed at full size from the first RTL (PREC 12, before the
table re-read), with scan flip-flops, clock gates, 5% OCV, the SRAMs' 10%
derate and the 30 ps setup uncertainty, at SS in func with ideal clocks
(``make place``).

Without timing repair at placement the partition missed by 319 ps and the top
by 198 ps. The partition's worst path ran from ``u_seq.k_cur[2]`` through a
compare into a select with a few hundred loads and on to
``u_tables.gather_m[3][*]``. The top's ran from ``dec2_valid`` straight into
the port's subcarrier counter, and from ``u_clk_ctrl.core_rst_n`` to the
partitions' ``rst_n``. Both are high-fanout nets that the placer leaves
unbuffered, not long logic, so the RTL stayed as it was and
``repair_timing -setup`` now runs before detailed placement.

=========== ================= ================= ===============
Level       WNS before repair WNS after repair  Utilization
=========== ================= ================= ===============
yice_chan   -319 ps           +40.3 ps          57.7%
yice_top    -198 ps           +120.2 ps         --
=========== ================= ================= ===============

The partition's worst paths after repair were all multiplier stages
(``u_qam.amp_q_s1``, ``u_resid.u_mult_hi_xi``, ``u_update.u_mult_ei_ei``,
``u_reeq.u_mult_zi_hq``), within 3 ps of each other. The top was timed
against the placed partition's ideal-clock view, so its figure is an
estimate. Placed hold at the partition was -4.4 ps on a port path, left to
the repair after the clock tree.
