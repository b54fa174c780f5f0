=====================================================
R05 Gate-level runs from a random start
=====================================================

Sign-off runs every bench run on the netlists from three random starts and
from all ones. All 18 gate-level items of the partition failed.

::

    BENCH FAIL 1000 ps: fft_ready not low during a reset (clk_fft edge)
    BENCH FAIL 114000 ps: channel 0 llrN_data b7c58ef956, not 0, after power-up

The second line reproduced on the RTL with Verilator's random start
(``+verilator+rand+reset+2``, seeds 1 and 3), so it was a fault of the design,
not of the netlist. Three reset synchronizers took their asynchronous reset
from other flip-flops (the FIFO's run handshake and the ports' synchronizers).
From some start states their reset net never fell, so they kept a random value
until the core clock first ran, about 278 ns in. The FIFO write side could
then raise fft_ready before the core reset had acted, and decN_ready and
llrN_valid could be high during rst_n.

A synchronizer on clk_core, reset by rst_n alone, now holds the north ports
and the FIFO write side until the core clock has ticked twice, and fft_ready
takes the FFT reset directly (commit fe3bbc4). The bench also lets both resets
fall after time 0, so that asynchronously reset flip-flops see an edge.

================================ ================== ==================
Runs                             Before             After
================================ ================== ==================
idle, seeds 1 to 300             122 failures       none
all nine runs, seeds 1 to 100    --                 900 pass
sign-off gatesim (partition)     0 of 18            18 of 18
================================ ================== ==================

The four-state reset simulation passed before and after, so it cannot see
this kind of fault. In ``yice_clk_ctrl`` the core reset registers have no
reset of their own. From a random start they may release the core reset for
one cycle at the first core edge, which at least 32 cycles of reset then
follow. No run failed from it, and it stays listed as a weakness in the
design review.
