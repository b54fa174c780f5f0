=====================================================
R04 Top level to GDS and its first sign-off runs
=====================================================

The top was built on the routed partition's LEF and timing views, one corner a
session, and taken to GDS with the partition's GDS merged in
(``make gds-top``).

The first run, stopped during DRC, failed on the static drop and on the
forwarded clock.

::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight: clk_core_out
    FAIL  ir           fail drop/VDD: 3.9091 % (at most 2), 27.4 mV at u_chan2
                       fail drop/VSS: 6.0563 % (at most 2), 42.4 mV at u_chan1

The output port and the bypass mux output shared a net name, so the mux net
was renamed. Each bump fed the grid through one 1.6 um M9 strap and one point.
The M9 straps under each bump pad were tripled, a strap added at each die
edge, M8 widened to 2.0 um and each bump modelled as a 16 um pad. The drop fell
to 1.90% against 2.0%, a thin margin to watch.

The second run passed 28 checks and failed only ``levels``, because the
partition had changed since its report. The third, on the layout rebuilt after
the reset change of record R05, had one new crossing
(``u_clock_seen`` into the FIFO write side's run synchronizer), which is now
listed under ``[[crossing]]``.

================================ ================ ==================
Figure                           Value            Note
================================ ================ ==================
final WNS / hold at SS           +138.0 / +8.7 ps
final WNS / hold at FF           +299.4 / +1.6 ps sign-off +3.2 ps
global route overflow            5 tracks
router DRC                       0
hold buffers                     2,396
static drop                      1.90%            limit 2.0%
port skew (sign-off)             23 ps            limit 48.8 ps (R9)
clk_core latency (sign-off)      556 ps           skew 41 ps
================================ ================ ==================

The tree builder left 274 ps between the partitions' clock pins, which come
early by the partitions' own insertion delay, and the stations behind the
root gates. Only flat timing across both levels judges that, and it has not
been run yet.
