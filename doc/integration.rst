=====================================
Yamuna-ICE integration notes
=====================================

Yamuna-ICE is delivered as one hard block, ``yice_top``, of 411.696 x
495.52 um in ASAP7. It holds four copies of the hardened partition
``yice_chan``, 48 SRAMs and a PLL on its own supply, and it runs at 1.024 GHz
from a 102.4 MHz reference. The ports and their protocol are those of the
interface document (Yamuna-ICE interface), and the internal rules those of
the specification (Yamuna-ICE channel re-estimator).

The block to integrate is release 1.5, commit ba013ba, signed off at both
levels in its release run, run 79 (record R20). Sections 11 to 15 give what
each release after 1.0 changed. The figures of this document that name runs
up to 24 hold for the release to integrate unless one of those sections
gives a figure of its own.

Release 1.0 (commit 11f25db) was signed off in its release run, run 24,
with SIGNOFF PASS at both levels under the sign-off command's release bars
and every own check passed (record R13). Its figures equal run 23's within
the record check's 2%, so the figures below that name run 23 describe the
released layout; those of runs 21 and earlier describe the RTL before the
change of record R12 (commit f97e52f). The items that stay open are listed in
section 10. Every measured figure names the run
that made it, numbered as in the table of runs (Runs). The run records give
the detail, record R06 (Outline at 52% utilization and the sign-off runs)
for runs 10 to 16, and records R07 (Joint LLR scales and the core reset
copies), R08 (ECO stage on the routed database) and R10 (Idle and sustained
power on the routed layout) for runs 17 to 20. Runs 17 to 19 were made on the
RTL of commit 4aa837f, which took the LLR scales from the whole covariance in
two more pipeline stages and gave the core reset copies a reset. Run 20 was
made on the top after commit 55966df, which made each copy the second stage
of a reset synchronizer, and after the ECO stage's repairs. Run 21 rebuilt
both levels from a clean checkout of commit 8e9c3dd and ran the sign-off
command and the project's own checks on them (``make signoff``). A figure of
run 16 or earlier describes the RTL before commit 4aa837f.

1 Outline, layers and supplies
==============================

1.1 Outline
-----------

The block is taller than wide (1.204). Two pairs of partitions flank a
north-south spine of 54 um, and the PLL sits at the centre of the spine.
Channels 0 and 1 (upstream port 0) lie west and channels 2 and 3 (port 1)
east, with the even channel to the north. The western copies are placed R0
and the eastern ones MY, so every copy faces the spine with its pins. The
placement is given below, with the origin at the block's south-west corner.

=========================== ===================== ========================= ============
Object                      Size (um)             Origin (um)               Orientation
=========================== ===================== ========================= ============
block                       411.696 x 495.52      0, 0                      R0
``u_chan0``                 178.848 x 239.76      0, 253.68                 R0
``u_chan1``                 178.848 x 239.76      0, 1.92                   R0
``u_chan2``                 178.848 x 239.76      232.848, 253.68           MY
``u_chan3``                 178.848 x 239.76      232.848, 1.92             MY
``u_pll``                   30 x 36               190.848, 229.662          R0
spine                       54 wide               178.848 to 232.848 in x
channel between partitions  12 high               241.68 to 253.68 in y
=========================== ===================== ========================= ============

The standard-cell rows run the whole width of the block. The partitions
abut the west and east edges, and the rows start about 2 um inside the north
and south edges. The derivation of the outline from the partition's 52%
utilization is given in Specification, section 10, Floorplan. On the RTL of
the joint LLR scales the routed partition stands at 53.9% (run 21).

1.2 Pins
--------

Every signal pin lies on the north or south edge within the width of the
spine, on the vertical layers M5 and M7, at least two tracks apart. The west
and east edges carry no pin. The pin groups are listed below.

======= ===== ======================================================== ============================
Edge    Pins  Ports                                                    Span in x (um)
======= ===== ======================================================== ============================
north   249   clk_core_out, decN_valid, decN_ready, decN_data,         180.848 to 230.848
              decN_sym, decN_last, llrN_valid, llrN_data
south   128   clk_fft, clk_ref, rst_n, rst_fft_n, test_mode, scan_en,  180.848 to 230.848
              scan_in, scan_out, fft_valid, fft_ready, fft_data,
              fft_tag
======= ===== ======================================================== ============================

The exact pin positions are those of the abstract in the hand-off (section
9). The registers of the north ports stand in a band 24 um deep along the
north edge of the spine, on one ungated clock leaf balanced to clk_core_out.
The supplies enter from bumps on M9 (section 1.5).

1.3 Keep-outs
-------------

The block and its own macros keep the areas below clear.

=============================== ====================================================================
Object                          Keep-out
=============================== ====================================================================
PLL body                        no cell within 5 um (40 x 46 um), no top wire on M1 to M7 but the
                                pin stubs, routing blockages on M1 to M7 from 2 um above its south
                                edge
PLL pins                        open on M5 at the south edge, 1 um deep
partition copies                the abstract obstructs M1 to M6 over the whole copy, so top wires
                                cross a partition on M7 alone
west and east edges             none inside the block, whose cells and partition metal reach
                                both edges
=============================== ====================================================================

1.4 Routing layers
------------------

Each level routes on the layers below. M1 carries the cells and the rails,
so the router places signal wires from M2 up.

=========== =============== =========== ======================================================
Level       Signals         Clock tree  Supply
=========== =============== =========== ======================================================
yice_chan   M1 to M6        M4 to M6    rails on M1 and M2, straps on M5 (2.16 um pitch) and
                                        M6 (4.32 um pitch), supply pins on the M6 straps
yice_top    M1 to M7        M4 to M7    rails on M1 and M2, M7 straps (10.8 um pitch) that
                                        land on the partitions' M6 pins, M8 of 2.0 um
                                        (20 um pitch), M9 straps under the bumps
PLL         pins on M5      --          bars on M8 across its body, fed by M9 straps over it
=========== =============== =========== ======================================================

1.5 Bump sites
--------------

The grid is built for 16 um bump pads on M9, 50 um apart on each rail. The
VSS array is offset from the VDD array by 25 um in both directions, and
three M9 straps 4 um apart lie under every pad. Over the PLL, where the core
straps stop, a VDDPLL pad and a ground pad land on the PLL's own M9 straps.
The sites are given below in block coordinates.

======== =================== ============================== =====================================
Rail     First site (um)     Array                          Sites
======== =================== ============================== =====================================
VDD      12.5, 25            8 columns x 10 rows            79, without the site at (212.5, 225)
                                                            over the PLL
VSS      37.5, 50            8 columns x 9 rows             71, without the site at (187.5, 250)
                                                            over the PLL, and the ground pad over
                                                            the PLL's north half
VDDPLL   over the PLL        one pad                        1, over the PLL's south half
======== =================== ============================== =====================================

The drop analysis also takes one column of points on the outermost VSS
strap (x 3.0 um) and on the outermost VDD strap (x 408.5 um), which no pad
covers. A chip bump map that moves these sites must have its drop checked
again.

1.6 Static drop
---------------

The static IR-drop limit is 3% of the supply on each rail. It is shared out
as 1.0% in the partition and 2.0% at the top, with every SRAM taken at
2.5 mW and the PLL at 4 mW (Specification, section 10, Floorplan). The
figures of the partition's and the top's whole sign-off runs are given below.

======== ========= ============ ========= ============ ================ ======
Rail     Partition Partition    Top       Top          Both levels, of  Run
         budget    measured     budget    measured     3%
======== ========= ============ ========= ============ ================ ======
VDD      1.0%      0.21%        2.0%      1.76%        1.97%            21
VSS      1.0%      0.20%        2.0%      1.64%        1.84%            21
VDDPLL   --        --           2.0%      0.11%        0.11%            21
======== ========= ============ ========= ============ ================ ======

VDD is the worst rail and uses about two thirds of its 3%. The top's worst
VDD point lies at a clock buffer of the spine and its worst VSS point in the
partition copy u_chan3.

2 Clocks and modes
==================

2.1 Clocks
----------

The core clock comes from the PLL at ten times the reference. It passes the
bypass mux, which selects clk_ref in shift mode, and is forwarded ungated to
clk_core_out. Each partition takes it through its own root clock gate beside
the PLL. The clocks below are named alike in every constraint set.

=============== ============================== =============== =========== ==============================
Clock           Source                         func period     shift       Relation
                                                               period
=============== ============================== =============== =========== ==============================
clk_core        PLL output (u_pll/clk_out)     976.5625 ps     none        asynchronous to clk_ref and
                                                                           clk_fft
clk_core_out    port, generated                976.5625 ps     10,000 ps   clk_core divided by 1, clk_ref
                                                                           in shift
clk_fft         port clk_fft, 409.6 MHz        2,441.40625 ps  10,000 ps   asynchronous to the core
clk_ref         port clk_ref, 102.4 MHz        9,765.625 ps    10,000 ps   PLL reference, scan clock
=============== ============================== =============== =========== ==============================

clk_core_out is meaningful only while the PLL is locked. While it is out of
lock the core is held in reset, so decN_ready and llrN_valid stay low
whatever clk_core_out does.

2.2 Uncertainty, derates and corners
------------------------------------

Every clock carries the same uncertainty in both modes, and the derates
apply at every corner. They are listed below.

=============================== ==============================================================
Item                            Value
=============================== ==============================================================
setup uncertainty               30 ps, which includes 8 ps of PLL jitter
hold uncertainty                8 ps
cell and net delays             early 0.95, late 1.05 (5% OCV)
SRAM cell delays                early 0.90, late 1.10, in the partition
port drivers and loads          BUFx2_ASAP7_75t_R on every input, 10 fF on every output
setup and hold checked at       SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
views written at                SS, TT (0.70 V, 25 C) and FF
=============================== ==============================================================

2.3 Modes
---------

The block has two modes, each with its own constraint set at each level. The
mode is set by two static ports, as below.

======= ========= ======= ===================== ================================================
Mode    test_mode scan_en Core registers run on Constraints
======= ========= ======= ===================== ================================================
func    0         0       clk_core (PLL)        func set of the block, func set of the partition
shift   1         1       clk_ref (bypass)      shift set of the block, shift set of the
                                                partition
======= ========= ======= ===================== ================================================

In shift the root clock gates are held open by their test enable. No
capture mode is constrained. Both sets are in the hand-off (section 9).

The func set bounds every crossing and asynchronous input to one core
period, with no hold check. It does so on the paths below.

* Between clk_fft and clk_core, both ways, through the FIFO's Gray pointers
  and the synchronized side resets.
* From clk_ref to clk_core, through the reset synchronizers of the
  sequencer's clock and core requests. Nothing crosses back.
* From rst_n and rst_fft_n, which are referred to clk_ref and clk_fft.
* From the PLL's lock pin, which has no timing arc and is synchronized to
  clk_ref.

The shift set bounds the same paths to one shift period. The block has 22
exceptions over 594 endpoints (run 21). The budgets of the FFT stream and of
the scan ports count from the register nearest the mean arrival of their
clock. The constraints compute that register with a helper of the sign-off
command, which must be present wherever they are read.

2.4 Measured timing
-------------------

The worst slack of each level, mode and corner, as the sign-off command reads
it, is given below in ps. The partition's figures come from its whole
sign-off (run 21), which read the same figures as run 17. The top's come from
its whole sign-off before commit 55966df (run 18) and from its whole sign-off
after that commit and the ECO stage (run 21), which read the same figures as
the figure checks of run 20.

=========== ===== ========== ========== ========== ========== ======
Level       Mode  Setup, SS  Setup, FF  Hold, SS   Hold, FF   Run
=========== ===== ========== ========== ========== ========== ======
yice_chan   func  +53.9      +348.7     +34.3      +5.4       21
yice_chan   shift +5,586.5   +5,762.2   +34.3      +5.4       21
yice_top    func  +101.0     +311.5     +20.7      +6.2       18
yice_top    shift +4,482.9   +4,805.4   +20.7      +6.2       18
yice_top    func  +101.8     +319.3     +32.3      +12.5      21
yice_top    shift +4,467.6   +4,791.7   +32.3      +8.9       21
=========== ===== ========== ========== ========== ========== ======

The top's hold figure of +8.9 ps in shift at FF (run 21) is a removal check,
from the sequencer's open request to the reset pins of u_clock_open. Its
thinnest data hold path in shift is that of func, +12.5 ps.

The clock figures of the sign-off command are given below.

=============================================== ========================= ======
Figure                                          Value                     Run
=============================================== ========================= ======
partition, clock latency and skew, SS           212.9 ps, 32.6 ps         21
partition, clock slew, TT                       26.5 ps (at most 60)      21
top, mean clock arrival at SS, clk_core         451.3 ps                  21
top, mean clock arrival at SS, clk_fft          193.0 ps                  21
top, mean clock arrival at SS, clk_ref          590.0 ps                  21
top, clock skew                                 54.5 ps                   21
top, clock slew, TT                             52.0 ps (at most 60)      21
top, port register skew on clk_core, SS         34.4 ps (at most 48.8)    21
both levels flat, setup and hold, func          +53.9 ps, +5.4 ps (FF)    21
both levels flat, setup in shift                +4,500.2 ps               21
=============================================== ========================= ======

The flat timing of run 21 was made on the RTL before the change of record
R12, which moved the partition's figures by a few ps (run 23).

The partition's worst setup path in run 21 lies in a product of the LLR
scales, inside u_reeq.u_mult_iiqq (+53.9 ps), and its thinnest hold path at
FF ends at the write enable of the SRAM u_tables.u_mean1 (+5.4 ps). The top's
worst setup paths are port paths into the port's ready register, from
dec0_last in run 18 (+101.0 ps) and from dec0_valid in run 21 (+101.8 ps).
Its thinnest hold path in run 18 ran from fft_data[62] to
u_fft_rx.beat_data[62] (+6.2 ps at FF). The ECO stage's hold buffers on the
fft_data paths raised the thinnest to +12.5 ps, from fft_data[21] to
u_fft_rx.beat_data[21] (runs 20 and 21).

3 Port budgets
==============

3.1 Block ports
---------------

The north budgets count from clk_core_out at its pin, and the budgets of the
FFT stream from clk_fft (section 2.3). The minimum delay of every port is 0.
The budgets are those of Specification, section 4, and of Yamuna-ICE
interface, section 2.2.

=========================================== ============ ============= ============= ============= =============
Ports                                       Clock        func input    func output   shift input   shift output
=========================================== ============ ============= ============= ============= =============
decN_valid, decN_data, decN_sym, decN_last  clk_core_out 390 ps        --            4,000 ps      --
decN_ready, llrN_valid, llrN_data           clk_core_out --            440 ps        --            4,500 ps
fft_valid, fft_data, fft_tag                clk_fft      1,220 ps      --            5,000 ps      --
fft_ready                                   clk_fft      --            440 ps        --            4,500 ps
scan_in and scan_out, bits 0 to 17          clk_core     390 ps        440 ps        4,000 ps      4,500 ps
scan_in and scan_out, bit 18                clk_fft      1,220 ps      440 ps        4,000 ps      4,500 ps
scan_in and scan_out, bit 19                clk_ref      3,900 ps      4,400 ps      4,000 ps      4,500 ps
=========================================== ============ ============= ============= ============= =============

In func the setup checks of the scan ports are waived, because no chain
shifts there, and their hold checks are kept. In shift the scan bits 0 to 17
are timed to clk_ref, which then clocks the core. test_mode and scan_en are
static and held by case analysis. rst_n and rst_fft_n are asynchronous and
bounded as in section 2.3.

3.2 Partition ports
-------------------

Every port of ``yice_chan`` has the same budget, counted from the mean
arrival of its clock at the partition's registers, so the budgets hold
unchanged once the partition's tree is built.

The inputs are rst_n, smp_*, dec_*, cfg_* and scan_in, and the outputs
llr_*, credit, debit (release 1.1), busy and scan_out. Their budgets are given
below.

======= ================= ================= ==================
Mode    Input budget      Output budget     Minimum, both ways
======= ================= ================= ==================
func    390 ps            390 ps            0
shift   4,000 ps          4,000 ps          0
======= ================= ================= ==================

scan_en is held by case analysis in each mode and has no budget. In func the
setup checks of scan_in and scan_out are waived. The partition's own port
skew at SS was 8.2 ps in func (at most 48.8 ps) and 23.1 ps in shift (at most
500 ps) (run 21).

3.3 Derivation of the partition budgets
---------------------------------------

Every partition port is registered inside the partition, and a spine station,
itself a register, stands on the other side of it. A boundary path therefore
runs from one register to the next through the pin and nothing else. The
stations of each channel are placed in the spine beside the partition's pin
edge. The top level's share of such a path was estimated at the slow corner
with 5% OCV as below (Specification, section 4.1, Partition port budgets).

=================================== ========== ==========================================
Part of a boundary path             Time       Basis
=================================== ========== ==========================================
station clock-to-output             55 ps      DFFHQNx1 at SS, 10 fF
spine wire and one buffer           45 ps      up to 60 um from station to pin
skew, top leaf to partition tree    100 ps     not known before clock tree synthesis
top level's share                   200 ps
=================================== ========== ==========================================

The budget is 40% of the period on each side of the pins, which gives the
top level about twice its estimated share. The partition keeps the rest of
the cycle, as below.

======= ================= ================== ==========================
Mode    Period            Input and output   Left inside the partition
======= ================= ================== ==========================
func    976.5625 ps       390 ps             556 ps, less setup
shift   10,000 ps         4,000 ps           5,970 ps, less setup
======= ================= ================== ==========================

The inside share is the period less the budget and the 30 ps setup
uncertainty. A pin-to-register or register-to-pin path needs about 100 ps of
it. The flat timing of both levels together found nothing worse than the
levels timed apart (run 21).

3.4 Latency and throughput
--------------------------

Latency counts from the edge at which a decision is accepted to the edge
that loads its word into the output port register. The word is presented for
one cycle and taken by the decoder at the next edge. The figures are listed
below.

=================================== =================== ====================================
Figure                              Value               Source
=================================== =================== ====================================
block latency                       28 cycles (at most  Specification, section 4. Runs
                                    30)                 17, 18, 20 and 21 measured 28
                                                        on every output.
partition, input to output register 22 cycles           Specification, section 4
pass of 2,048 decisions             4,096 cycles (at    runs 17, 18, 20 and 21
                                    most 4,096)
decisions accepted per channel      at most one every   Specification, section 6.2
                                    two cycles
=================================== =================== ====================================

4 Resets and start-up
=====================

4.1 PLL sequence
----------------

rst_n starts the sequencer, which runs on clk_ref. It holds the PLL in reset,
waits for a stable lock, opens the core clock with the core reset still
asserted, holds every root gate open through at least 32 cycles of reset and
then releases the core reset. A loss of lock runs the same sequence for the
core domain alone. The steps are the following (Specification, section 8.2,
Resets).

=================================== ==========================================
Step                                Length
=================================== ==========================================
PLL reset after rst_n or lock loss  16 reference cycles
stable lock                         16 consecutive reference cycles of lock,
                                    after a two-stage synchronizer
core clock open, core reset held    8 reference cycles
core reset held, root gates open    32 core cycles more, then released
=================================== ==========================================

The PLL's own lock time adds to these steps. No view states it (section 7).
The divider input of the PLL is set to 10 by rst_n and held there.

The core reset copies in the clock control (one for the spine, one for the
north leaf, one for each partition) are each the second stage of a reset
synchronizer that the core request, that is rst_n and the sequencer's core
request, clears asynchronously (commits 4aa837f and 55966df). No power-up
state can therefore release the core reset at the first core edges. The
first stage adds one core cycle to the 32 of the table, so the core reset is
released 33 core cycles after the gates open.

4.2 Each reset alone
--------------------

rst_n and rst_fft_n are asserted asynchronously at any instant and released
through synchronizers. Each must be held low for at least two cycles of the
clock of its domain, clk_ref for rst_n and clk_fft for rst_fft_n. The effect
of each reset alone is given below (Yamuna-ICE interface, section 7.6).

============================== ====================== ====================== ======================
Item                           rst_n                  loss of lock           rst_fft_n
============================== ====================== ====================== ======================
domains reset                  all                    core                   FFT
fft_ready                      low at once            low once synchronized  low at once
decN_ready, llrN_valid         low at once            low at once            unchanged
llrN_data                      0 by the end of reset  0 by the end of reset  unchanged
beats not yet delivered        lost                   lost                   lost
decisions in flight            lost                   lost                   unchanged
registers                      reset values           reset values           unchanged
symbol buffers and credits     emptied, zero          emptied, zero          kept
tables                         initialized after      initialized after      unchanged
============================== ====================== ====================== ======================

fft_ready, decN_ready and llrN_valid are ANDed after their registers with the
asynchronously asserted reset of their domain, so they are low from the first
instant of a reset, with or without a clock. A synchronizer on the core
clock, reset by rst_n alone, holds the north ports and the FIFO write side
until the core clock has run, so no output depends on a start state. fft_ready
stays low until both sides of the input FIFO are out of reset.

The reset check starts the top's RTL from 100 random two-state power-up
states and its placed netlist from 3, holds rst_n low and reads the six core
reset copies at every core edge. Every start held them low until the release
(record R07), and the check passed again from all 103 starts in run 21. In
the same run the four-state reset simulation saw no unknown control output in
51,472 samples. The gate-level runs of sign-off from three random starts and
from all ones passed at both levels (runs 18 and 21).

5 Idle and clock gating
=======================

Each partition and its stations sit behind one root clock gate beside the
PLL. A channel's gate is open while the core reset is asserted, while the
channel has samples in the FIFO or on the sample bus, on a registered wake
request from its decN_valid, on a configuration write to it, while its
partition is busy and while its bit of the GATE register is set. It closes
after 64 idle cycles. The port first withdraws decN_ready, and the gate
closes only after every accepted decision has left the pipeline. GATE changes
power and never function.

Between grants the PLL stays locked, and the parts below stop or keep
running (Specification, section 9, Clock gating and idle).

=========================================== ==========================================
Part                                        Between grants, PLL locked
=========================================== ==========================================
partitions, their stations and SRAMs        clock stopped at the root gate
activity control                            running
FIFO pointers and synchronizers             running
clock spine up to the root gates            running
north port leaf and clk_core_out            running
clk_fft tree up to its gates, clk_ref tree  running
=========================================== ==========================================

The idle and sustained figures below were measured on the routed layout of
both levels, with the clock trees, the clock gates and the extracted
parasitics, at the typical corner. The activity comes from a zero-delay
gate-level simulation of the bench's idle run and of one whole pass of
decoding in its workload run (run 19, record R10). In the idle run every
clock gate is closed and each partition draws only its leakage. The sign-off
command's figures do not agree with these, because they average the whole
workload run, reset and intake included, and take each SRAM at 2.5 mW and the
PLL at 4.0 mW.

=============================================== ====================== ======
Figure                                          Value                  Run
=============================================== ====================== ======
idle standard-cell power, both levels           1.112 mW               19
sustained standard-cell power, both levels      96.888 mW              19
idle against sustained (at most 15%)            1.15%                  19
sign-off power figure, one partition            83.7 mW                21
sign-off power figure, top level                343.1 mW               21
PLL, on VDDPLL                                  4 mW, planning figure  --
=============================================== ====================== ======

6 Scan
======

Each partition has four scan chains and the top four, two on the core clock,
one on clk_fft and one on clk_ref. No chain mixes clocks, and the reset
synchronizers and the core reset copies stay out of every chain. The chains
take the same bit of scan_in and scan_out, with the lengths below.

=============== ===================================== ============== ==========================
Bits            Chains                                Shift clock    Flip-flops (run 21)
=============== ===================================== ============== ==========================
4N to 4N+2      chains 0 to 2 of partition N          clk_ref, mux   2,050 each
4N+3            chain 3 of partition N                clk_ref, mux   2,047
16              top core chain                        clk_ref, mux   880
17              top core chain                        clk_ref, mux   879
18              top FFT chain                         clk_fft        1,382
19              top reference chain                   clk_ref        16
=============== ===================================== ============== ==========================

In shift mode test_mode and scan_en are both 1, and every chain shifts at
10 ns (100 MHz). The longest chain therefore loads in 2,050 cycles, or
20.5 us. The scan check shifted a flush of zeros, a flush of ones and 256
random bits through every chain of the placed netlists, with both resets
high and clk_ref and clk_fft at 100 MHz, and found every chain whole with the
lengths above (run 21). A chain may invert its data, which the check
records. The flat timing in shift had +4,500.2 ps of setup slack (run 21).
scan_out is tied low in the RTL and driven by the chains from the layout on.

7 PLL views
===========

The PLL is a black box in the RTL, with a LEF view, Liberty views at three
corners and a simulation model. The project writes the LEF and Liberty views
with its own generator. What each view states is given below.

=============== ===========================================================================
View            States
=============== ===========================================================================
LEF             30 x 36 um. Signal pins ref_clk, rst, div[4:0], lock and clk_out on M5 at
                the south edge, 1 um deep. Supply bars of 2 um on M8 across the body,
                VDDPLL and VSS. Obstructions on M1 to M7 over the body above the pins.
Liberty         SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with VDDPLL at
                the corner's voltage. Setup of 200 ps and hold of 80 ps of rst and div to
                the rising edge of ref_clk, alike at every corner. Input capacitance
                0.6 fF, 1.0 fF on ref_clk. At most 60 fF on clk_out and lock. No arc to
                clk_out or lock, and no power.
constraints     clk_core is created on clk_out. lock is bounded to one period of the mode
                from its pin.
                The 8 ps of jitter are part of the 30 ps setup uncertainty.
drop analysis   4 mW on VDDPLL, from its own bump.
model           locks a fixed 24 reference cycles after its reset, for simulation only.
=============== ===========================================================================

Every figure of these views is an estimate, because none of them was
characterized on a real PLL. The setup and hold, the jitter, the 4 mW, the
capacitances and the outline must be confirmed against the views of the
PLL that the chip uses. The lock time of the real PLL is not stated anywhere,
so the time from rst_n to the end of the core reset is not known.

8 SRAM model
============

Each partition holds twelve single-port SRAMs of 256 words of 128 bits
(``fakeram_256x128``), 48 in the block. The kit's model is used as it
stands, with the properties below.

=============================== ==============================================================
Property                        Value
=============================== ==============================================================
size                            16.72 x 84.0 um, signal pins on M4 along one edge
write mask                      none, so every write holds the whole word
timing view                     typical only (0.70 V, 25 C)
timing at SS and FF             the typical view, derated by 10% (early 0.90, late 1.10)
power in the drop analysis      2.5 mW each
simulation model                a write replaces the word, a read gives the word held before
                                the edge, and the read data is unknown with ce_in low
=============================== ==============================================================

Every SRAM figure is therefore an estimate. This covers the SRAM's own
timing, every path into and out of it, the clock arrival at its pins (up to
293 ps with the derate, on the layout of run 10), its power and its share of
the drop. The kit holds no layout for the model, so the SRAMs have no shapes
of their own in the block's GDS (section 9).

9 Hand-off views
================

``make signoff`` writes the views of the release to integrate into
``build/r15/handoff/<level>/`` (``make r15-handoff``), for ``yice_top`` and
``yice_chan``. The block is integrated from the views of ``yice_top``, listed
below.

=============== ====================== ===================================================
View            Form                   Content
=============== ====================== ===================================================
layout          GDS                    the routed block with the four partitions' GDS
                                       merged in. The SRAMs and the PLL are placed as
                                       cells of their own names without a layout, because
                                       the kit ships none for the SRAM model and the PLL
                                       exists only as views.
abstract        LEF                    outline, pins, supply pins and obstructions
timing          Liberty, SS, TT, FF    one timing model of the block at each corner
netlist         Verilog                the final netlist of the top, with the four
                                       partition copies and the PLL as instances of
                                       their macros
parasitics      SPEF                   one file, because the kit has one set of
                                       extraction rules
constraints     SDC, func and shift    the constraint sets of section 2.3
=============== ====================== ===================================================

The views of ``yice_chan`` take the same forms, and its netlist holds the
twelve SRAMs as instances. Its LEF and Liberty views are those the top was
built on, and the top's netlist links with them. Every view is taken from the
final stage, after the ECO stage, and ``make handoff`` reads each one back.
Each view must load, the Liberty views must time every budgeted port against
its clock, the LEF pins must match the Liberty pins, and each netlist must
link, with its SPEF annotating every loaded driver and both constraint sets
reading on it. A missing or empty view fails the check.

The chip must merge the layouts of the SRAM and of its PLL into the GDS, and
run its own DRC and LVS on the result.

10 Known weaknesses and open items
==================================

Four weaknesses of the design review (Yamuna-ICE design review, sections 2
and 3) and the sizes against the estimates are given below with their state
in release 1.1. Rows L4, L5 and L6 are closed in the review, and L7 stays
open as specified.

======= ============================================================ ==============================================
Id      Weakness                                                     State
======= ============================================================ ==============================================
L4      The core reset copies in the clock control had no reset.     Closed. Each copy is the second stage of a
        From a random start they could release the core reset for    reset synchronizer cleared by the core
        one cycle at the first core edge.                            request (section 4.1). The reset check passed
                                                                     from random starts (record R07), and so did
                                                                     the top's crossing check (run 21).
L5      A decoder that skips a symbol that the block received        Closed by release 1.1, which releases a
        breaks the pairing, and its symbol s + 4 is paired with the  skipped head in step and sends a debit
        samples of s.                                                (Specification, section 6.3).
L7      A skip before the partition is in step after a core reset    Open, specified. A skip and a lag of three
        is not seen, and the decoder's later symbols pair with the   look alike there (interface, section 4.4).
        samples of the symbol four before until the next reset.
L6      The cross term cIQ of the covariance reached no output, so   Closed. The LLR scales use the whole 2x2
        a fault in its path could not be seen at the ports.          covariance (Specification, section 3.3), so
                                                                     cIQ reaches the scales. +test=correlated
                                                                     passed in runs 17, 18, 20 and 21.
cells   The locked planned sizes (52,000 cells for the partition,    Closed. They are ceilings at twice each
        28,000 for the top) are twice the specification's            estimate (Specification, section 1.2). At
        estimates of 26,000 and 14,000.                              synthesis the partition has 31,852 cells and
                                                                     the top 6,772 (run 23), 134,180 in all.
======= ============================================================ ==============================================

The open items of the sign-off are the following.

* Both levels gave SIGNOFF PASS in run 21, and under the release bars on
  the released RTL in run 24. The
  top's earlier whole sign-off on the RTL of commit 4aa837f failed on the reset
  crossing check alone (run 18), which commit 55966df answered. Records R07
  and R08 give the detail.
* The partition's utilization failed the floorplan check in run 21 (53.17%
  placed). Forming abs(H)^2 again from the estimate as read brought it to
  52.70% at placement (run 23, record R12), within the check's point. After
  routing it is 53.36%.
* The partition's hold at FF is +0.9 ps (run 23), at the write enable of an
  SRAM, whose view is typical only and derated by 10%.
* The idle power was measured with zero-delay activity at the typical corner
  alone (run 19). Glitches and the slow and fast corners are not covered.
* Flat timing across both levels passed in run 21 (setup +53.9 ps, hold
  +5.4 ps), on the RTL before the change of record R12.
* The sign-off DRC checks a sample of windows (87 of 432 in the partition's
  run 21, 420 of 2,100 in the top's run 21). On the whole partition GDS the
  kit's deck still counts 83, 25 and 1,474 markers of the M4 spacing rules
  M4.S.3 to M4.S.5, which stock blocks also break and which the sign-off
  command does not judge (run 14). The rest of the deck has not run on the
  whole GDS.
* The PLL and SRAM views are estimates (sections 7 and 8), and the SRAMs and
  the PLL have no shapes in the block's GDS (section 9).
* No capture mode is constrained, and no test patterns have been generated.

11 Release 1.1
==============

Release 1.1 changes the block's function only where a decoder skips a symbol
(interface document, section 4.4), and its ports, outline, pins, modes and
constraints at the top are those of release 1.0. Each partition gains the
output debit on its spine edge, on M4 two tracks past its last pin, and the
top carries it through two new station registers to the port. Its layouts
are the 1.0 layouts with the ECO's cells added (Specification, section 12).

The table below gives the sign-off figures of release 1.1 from its release
run, run 34, in ps.

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +54.1        +39.4        +5,510.7     +39.4
yice_chan   FF      +321.3       +9.8         +5,734.7     +9.8
yice_top    SS      +77.1        +34.0        +4,559.0     +34.0
yice_top    FF      +276.5       +12.6        +4,814.6     +12.6
=========== ======= ============ ============ ============ ============

Flat timing across both levels found setup +54.1 ps and hold +34.0 ps at SS,
and setup +276.5 ps and hold +9.8 ps at FF, in func. The partition's thinnest
hold is an SRAM address input (``u_tables.u_mean0``) at FF, +9.8 ps on the
typical-only SRAM view, so every SRAM input keeps at least 5 ps. The top's
slowest path runs from dec1_valid through the port's acceptance to its ready
register, +77.1 ps at SS against +97.7 ps in release 1.0, because ready now
also waits for the sign of the new count. The static drop, the idle power and the hand-off views are
as in release 1.0 within the figures of section 1.6 and the table of runs.

12 Release 1.2
==============

Release 1.2 keeps the function, ports, outline, pins, modes and constraints
of release 1.1 and lays the partition out again with nine register banks
behind clock gates (Specification, section 13). Every partition pin keeps
its 1.1 position, and the partition's LEF holds the same 174 pins and ten
obstructions as 1.1's. The top's layout is the 1.1 layout, read with the new
views. The table below gives the sign-off figures from the release run of
1.2, run 59 (the same as in the earlier release run 57, on the same
layouts), in ps.

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +45.1        +14.5        +5,572.8     +14.5
yice_chan   FF      +338.6       +5.9         +5,752.1     +5.9
yice_top    SS      +77.1        +34.0        +4,559.0     +34.0
yice_top    FF      +276.5       +12.6        +4,814.6     +12.6
=========== ======= ============ ============ ============ ============

The partition's clock reaches its registers 216.3 ps after its clock pin at
SS and 128.9 ps at FF on the mean, 9.1 and 5.5 ps later than in 1.1, and its
latest register 253.7 and 163.3 ps, 27.8 and 24.4 ps later than in 1.1. The
Liberty views carry these delays into the top's timing. Its thinnest hold is
a scan input at FF, +5.9 ps, and every SRAM input keeps at least +10.8 ps at
FF on the typical-only SRAM view. Flat timing across both levels found
setup +45.1 ps and hold +31.3 ps at SS, and setup +276.5 ps and hold +5.9 ps
at FF, in func; the top's own figures equal 1.1's, since its layout is 1.1's.
Both levels are signed off (SIGNOFF PASS in run 59). The top's sign-off
configuration lists no [frozen], since its layout is kept and there is no
change to judge; the project's own check shows the final DEF equal to 1.1's
and the netlist with the same connections (Specification, section 13; Runs,
record R17).

The partition's utilization is 52.64% on its final routed layout, and the
block's standard-cell power is 83.6 mW in the sustained run and 1.208 mW in
the idle run (1.44%), against 92.4 and 1.212 mW in 1.1.

13 Release 1.3
==============

Release 1.3 keeps every port, pin, outline, mode, constraint, clock tree and
placed cell of release 1.2 and adds spare cells to the base layers of both
levels (Specification, section 14): 28 groups in each partition and 42 at
the top, of 15 cells each. Every input of a spare is on its group's tie-low
cell and every output is open, and each spare is dont_touch. A fix made in
metal from these cells must hang a spare flip-flop's clock pin only on an
ungated leaf, or on one whose gate enable is asserted in every cycle in which
that register changes, and must stitch it into that leaf's scan chain.

Each level's hand-off folder (``make r13-handoff``, ``build/r13/handoff``)
holds the views of 1.2 and a list of its spares, ``LEVEL_spares.txt``, with
each cell's instance, cell, lower left corner and orientation. The
partition's LEF keeps the pins and obstructions of 1.2, and its Liberty views
the same clock arrival (216.3 ps at SS and 128.9 ps at FF on the mean).
The table below gives the sign-off figures of the release run of 1.3, run
64, in ps. None differs from 1.2's by more than 1 ps, and the worst setup and
hold of each level are those of 1.2 but for the top's setup at SS, +77.0 ps
against +77.1 ps.

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +45.1        +14.4        +5,572.8     +14.4
yice_chan   FF      +338.6       +5.9         +5,752.1     +5.9
yice_top    SS      +77.0        +34.2        +4,560.0     +34.2
yice_top    FF      +276.5       +12.6        +4,814.6     +12.6
=========== ======= ============ ============ ============ ============

Both levels are signed off (SIGNOFF PASS in run 64), and flat timing across
both levels gives setup +45.13 ps and hold +5.89 ps. The partition's
utilization is 52.76% on its final routed layout, and the block's
standard-cell power 83.6 mW in the sustained run and 1.208 mW idle (Runs,
record R18).

14 Release 1.4
==============

Release 1.4 keeps every port, pin, outline, mode, constraint and placed cell
of release 1.3, filler included, and the partition of 1.3 with its views. It
adds the skip hold-off of the Specification, sections 6.2 and 15, at the
four decision ports, made in metal and via layers from 106 of the top's 630
spares. The only change seen at the ports is the new term of decN_ready
(Interface, section 4.1): after a decision at a symbol start that the
partition may take as a skip, the next decision is accepted 30 cycles after
it at the earliest. Ordered traffic never sets it, so the pass of 4,096
cycles and the latency of 28 cycles stay.

Twelve spare flip-flops are now registers on the ports' ungated core-clock
leaves, three a port, and stand on top chain 17, which grows from 883 to 895
flip-flops; every other chain keeps its length. The top's hand-off folder
(``make r14-handoff``, ``build/r14/handoff``) holds the views of 1.3 for the
partition and new views of the top: GDS, LEF, Liberty at SS, TT and FF,
netlist, DEF, SPEF, func and shift SDC, the chain lengths
(``yice_top_chains.txt``) and the spare list, in which each spare in use is
marked with its port and gate and every other spare is marked tied.

The table below gives the top's sign-off figures of release 1.4 in ps (run
71), beside those of 1.3 (run 64). The partition's are those of 1.3.

=========== ======= ============ ============ ============ ============
Release     Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
1.3         SS      +77.0        +34.2        +4,560.0     +34.2
1.3         FF      +276.5       +12.6        +4,814.6     +12.6
1.4         SS      +73.5        +34.2        +4,559.9     +34.2
1.4         FF      +275.8       +12.6        +4,814.6     +12.6
=========== ======= ============ ============ ============ ============

The worst setup path of the top is still the port's ready register, now from
the subcarrier count (+73.5 ps at SS). Flat timing across the 1.4 top and
the 1.3 partition gives setup +45.13 ps and hold +5.89 ps, the partition's
own paths, and counts 296 spare flip-flop clock pins apart (72 at the top
and 56 in each partition). The block's standard-cell power is 83.635 mW in
the sustained run and 1.242 mW idle (1.49%), against 83.602 and 1.208 mW in
1.3, the twelve new registers being on ungated leaves.

A decoder that skips two symbols in a row while in step is still paired
wrongly: its symbol s + 4 takes the samples of s until the next core reset
(Design review, release 1.4 review, row C4). That needs a change of the
partition and is open.

15 Release 1.5
==============

Release 1.5 keeps the ports, the outline, the modes, the pass and the
latency of release 1.4, and both levels are laid out again from its RTL, so
pins, clock trees, netlists and parasitics are new and every view is to be
taken again from ``build/r15/handoff``. What changes at the ports is the
following (Specification, sections 6.3, 8.2 and 16).

* A decoder that lags, stalls or skips is paired by the symbols that the
  partition has seen on the stream and the decoder's steps, so no decision
  is paired with another symbol's samples within the range of section 6.3.
  A skip of two symbols in a row loses one decision, and a skip within a
  symbol no longer loses the first decision of the symbol after next.
* After every core reset, power-up included, the decisions up to the
  decoder's first decN_last are erasures.
* A CTRL.init uses the HINIT and CINIT held when it reaches the partition,
  and a second CTRL.init restarts the initialization.
* An FFT reset reaches the read side of the input FIFO through a
  synchronizer, and the FIFO is empty when both sides run again.
* The PLL's reset pin changes on the falling edge of clk_ref, so top chain
  19 holds 17 flip-flops and shifts in 16 cycles.

The table below gives the sign-off figures of release 1.5 in ps (runs 75 and
76).

=========== ======= ============ ============ ============ ============
Level       Corner  Setup, func  Hold, func   Setup, shift Hold, shift
=========== ======= ============ ============ ============ ============
yice_chan   SS      +54.4        +22.6        +5,519.9     +22.6
yice_chan   FF      +313.3       +4.0         +5,726.7     +4.0
yice_top    SS      +74.3        +34.9        +734.4       +34.9
yice_top    FF      +297.5       +13.7        +814.7       +11.3
=========== ======= ============ ============ ============ ============

Flat timing across both levels gives setup +54.42 ps and hold +4.03 ps in
func and hold +0.02 ps in shift at FF (run 78). The partition's utilization
is 52.81% on its final routed layout, its static drop 0.22% and the top's
1.56%, and the block's standard-cell power 66.9 mW in a pass of the second
symbol and 1.137 mW idle (1.70%).
