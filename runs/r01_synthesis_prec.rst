=====================================================
R01 First synthesis and the choice of PREC
=====================================================

The first synthesis of both levels counted cells as the sign-off size check
does, with buffers and ties aside, at the slow corner with RVT and LVT cells
(``make synth``). The top does not depend on PREC. The partition was counted
at every precision that the flow could close.

The counts below were taken on the first partition RTL (commit 1908ad7).

=========== ============== ============= ====================
PREC        yice_chan      yice_top      total (4 + 1)
=========== ============== ============= ====================
10          28,691         6,705         121,469
11          30,147         6,705         127,293
12          32,194         6,705         135,481
13          34,317         6,705         143,973
=========== ============== ============= ====================

About 2,560 of the partition's flip-flops carried each decision's original
128-bit table entry through its 20 stages, only so that an erased entry could
be written back unchanged. The table unit now reads each word a second time
in a spare SRAM slot before the write-back and merges the valid entries into
it (commit deeead5). A partition smoke run matched an independent model of
the specification bit for bit at PREC 10 and 12, table contents included.

=========== ============== ============= ====================
PREC        yice_chan      yice_top      total (4 + 1)
=========== ============== ============= ====================
10          23,911         6,732         102,376
11          25,871         6,732         110,216
12          28,048         6,732         118,924
=========== ============== ============= ====================

PREC is set to 12, whose total lies nearest the estimated 118,000. The
partition is 8% over its estimate of 26,000 and the top 52% under its 14,000,
because the top holds only the FIFO, the stations, the ports and the clock
control, and none of them depends on PREC. Neither level was padded or cut.
