=====================================
Yamuna-ICE channel re-estimator
=====================================

1 Design
========

Yamuna-ICE re-estimates the channel of four 96 MHz OFDMA upstream channels
and cancels narrowband ingress from their samples. Each channel has 2,048
subcarriers. For every subcarrier of every decoder pass, the block maps the
decoder's decision to its QAM point, forms the residual against the channel
estimate, updates the estimate, a recursive residual mean and a 2x2 I/Q noise
covariance, and returns the cancelled, re-equalized sample with two LLR
scales.

The block is built in ASAP7 and clocked at 1.024 GHz by an on-block PLL. It
has two levels. The top level ``yice_top`` holds the FFT stream port, the
input FIFO, the configuration parser, the decision and output ports, pipeline
stations, the clock gates and the PLL with its sequencer. Four copies of the
hardened partition ``yice_chan`` each serve one channel. Channels 0 and 1
belong to port 0, channels 2 and 3 to port 1.

1.1 Rates
---------

The rates below fix the pipeline and the memory schedule.

=========================== =================== ==========================================
Quantity                    Value               Derivation
=========================== =================== ==========================================
Core clock                  1.024 GHz           ten times the 102.4 MHz PLL reference
Core period                 976.5625 ps
Symbol                      21,440 cycles       2,048 + 96 samples at 102.4 Msps
Pass                        4,096 cycles        2,048 subcarriers, one every two cycles
Passes per symbol           up to 4             16,384 of 21,440 cycles
FFT stream capacity         819.2 M sc/s        two subcarriers a beat at 409.6 MHz
FFT stream load             391 M sc/s (48%)    4 x 2,048 subcarriers per 20.94 us
=========================== =================== ==========================================

1.2 Precision
-------------

``PREC`` in the package ``yice_pkg`` is the arithmetic precision P, between
10 and 14 bits. It is a package constant and never a parameter override. It
was set at the first synthesis of both levels to the value whose total cell
count, taken as the sign-off size check takes it (buffers and ties aside),
lay nearest the estimated 118,000 (26,000 per partition and 14,000 at the
top). The placed count, with
scan, clock tree and hold buffers, is reported beside it, because the SRAM
inputs alone need several thousand hold buffers in each partition. Every stored table
field is 16 bits at any P, so the memories keep their full width.

The locked limits give each level a planned size (cells = 52,000 for the
partition and 28,000 for the top) that is a ceiling, not a target. It is
twice each level's estimate, because synthesis settings alone move a count by
half, and the sign-off size check lets the synthesized count reach 1.5 times
it. The estimates themselves are corrected by measurement and never met by
padding. The table below gives each level's size at synthesis (buffers and
ties aside) at P = 12 on the released RTL.

=============== ========== ================= ===========================================
Level           Estimate   At synthesis      Reason for the difference
=============== ========== ================= ===========================================
yice_chan       26,000     31,852            the joint LLR scales add products and two
                                             pipeline stages (3,888 cells more than the
                                             diagonal form's 27,964)
yice_top        14,000     6,772             the top holds ports, stations, the FIFO and
                                             control, and no wide datapath
all levels      118,000    134,180           four partitions and the top
=============== ========== ================= ===========================================

P stays 12, the value set at RTL freeze, because the outline and the
precision of the arithmetic were fixed with it. At P = 11 the same RTL gives
29,031 cells per partition and 122,896 in all.

2 Formats
=========

2.1 FFT stream beat
-------------------

A beat on the FFT stream carries two adjacent subcarriers of one channel, or
one configuration packet. Its tag says which.

=============== =========== =====================================================
Field           Bits        Meaning
=============== =========== =====================================================
kind            tag[15:14]  0 sample beat, 1 configuration packet, 2 and 3 dropped
channel         tag[13:12]  channel 0 to 3 (port is bit 13)
symbol          tag[11:10]  symbol number, counting modulo 4 per channel
beat            tag[9:0]    beat index b, carrying subcarriers 2b and 2b+1
I(2b)           data[15:0]
Q(2b)           data[31:16]
I(2b+1)         data[47:32]
Q(2b+1)         data[63:48]
=============== =========== =====================================================

Samples are 16-bit two's complement, Q1.15. A symbol is 1,024 beats with
indexes 0 to 1,023 in order. Beat 0 starts a symbol.

A configuration packet uses the tag and data as follows.

=============== ========== =====================================================
Field           Bits       Meaning
=============== ========== =====================================================
kind            tag[15:14] 1
channel         tag[13:12] channel of a channel register
global          tag[11]    1 for a global register, 0 for a channel register
address         tag[10:8]  register address
value           data[15:0] register value; data[63:16] are ignored
=============== ========== =====================================================

2.2 Decision word
-----------------

Each channel has its own decision stream. A decision carries no subcarrier
index, because every pass carries 2,048 decisions in subcarrier order.

=============== ============ =====================================================
Field           Port         Meaning
=============== ============ =====================================================
order           data[15:12]  bits per QAM point q, 1 to 12; 0 and 13 to 15 mean no decision
point           data[11:0]   point index; bits q-1 to 0 are used
symbol          decN_sym     symbol number of the decision, as in the FFT tag
last            decN_last    last decision of the final pass of a symbol
=============== ============ =====================================================

2.3 Output word
---------------

Every accepted decision gives exactly one output word on llrN_data.

=============== ============ =====================================================
Field           Bits         Meaning
=============== ============ =====================================================
sample I        [11:0]       cancelled, re-equalized sample, Q3.9
sample Q        [23:12]      Q3.9
scale I         [31:24]      LLR scale of the I axis, unsigned, LSB = 4
scale Q         [39:32]      LLR scale of the Q axis, unsigned, LSB = 4
=============== ============ =====================================================

An erasure is a word of all zeros.

3 Arithmetic
============

3.1 Notation
------------

P is ``PREC``. All quantities are integers. A 16-bit stored field f is read at
precision P as f >>> (16 - P), which keeps its top P bits, and a P-bit result
a is stored as a << (16 - P). The operator >>> shifts right with sign
extension, which rounds toward minus infinity.

======================= ==============================================================
Function                Definition
======================= ==============================================================
rnd(v, s)               (v + 2^(s-1)) >>> s for s > 0, and v for s = 0
sat(v, w)               v limited to -2^(w-1) .. 2^(w-1) - 1
satu(v, w)              v limited to 0 .. 2^w - 1
gray(g)                 binary value of the Gray code g (b[n-1] = g[n-1], b[i] = b[i+1] xor g[i])
lead(u)                 position of the leading one of u > 0 (floor of log2 u)
frac7(u)                the seven bits below the leading one of u > 0, zeros below bit 0
======================= ==============================================================

The reciprocal table has 128 entries of 8 bits.

    Rtab[i] = min(255, floor((2^16 + 128 + i) / (256 + 2i)))  for i = 0 .. 127

It is round(2^15 / (128 + i)), so that 1/u is close to Rtab[frac7(u)] /
2^(lead(u) + 8).

The QAM normalization table K holds round(2^15 / sqrt(E(q))), where E(q) is
the mean energy of the constellation with unit spacing of two.

===== ==== ==== ======= ======== ==========
q     bI   bQ   E(q)    K[q]     peak abs(x)
===== ==== ==== ======= ======== ==========
1     1    0    1       32768    1.000
2     1    1    2       23170    0.707
3     2    1    6       13377    1.225
4     2    2    10      10362    0.949
5     3    2    26      6426     1.373
6     3    3    42      5056     1.080
7     4    3    106     3183     1.457
8     4    4    170     2513     1.150
9     5    4    426     1588     1.502
10    5    5    682     1255     1.187
11    6    5    1706    793      1.525
12    6    6    2730    627      1.205
===== ==== ==== ======= ======== ==========

3.2 Formats at precision P
--------------------------

The values below are P-bit integers with the fixed-point formats given.

=============== ============== ========================================
Quantity        Format         Stored as
=============== ============== ========================================
sample y        Q1.(P-1)       Q1.15 in the symbol buffer
QAM point x     Q2.(P-2)       not stored
estimate H      Q2.(P-2)       Q2.14
mean m          Q1.(P-1)       Q1.15
cII, cQQ        Q1.(P-1), >= 0 Q1.15
cIQ             Q1.(P-1)       Q1.15
determinant D   Q2.(2P-2)      not stored, 2P-1 bits signed
scales sI, sQ   8 bits         8 bits
=============== ============== ========================================

3.3 One subcarrier
------------------

The steps below are carried out for each accepted decision. They use the
sample y of its subcarrier, the table entries H, m, cII, cQQ and cIQ as they
were read, and the step shifts Sm, Sh and Sc of the channel's STEPS register.
A decision updates the tables only if it is valid (section 6.3).

QAM point. With bI = (q + 1) >> 1 and bQ = q >> 1, the low q bits of the
point index give iI (its upper bI bits) and iQ (its lower bQ bits).

    aI = 2 gray(iI) - (2^bI - 1)
    aQ = 2 gray(iQ) - (2^bQ - 1), or 0 when bQ = 0
    xI = sat(rnd(aI K[q], 17 - P), P)
    xQ = sat(rnd(aQ K[q], 17 - P), P)

Residual.

    pI = HI xI - HQ xQ
    pQ = HI xQ + HQ xI
    rI = sat(yI - rnd(pI, P - 3), P)
    rQ = sat(yQ - rnd(pQ, P - 3), P)

Residual mean, then the cancelled residual and the cancelled sample.

    m'I = sat(mI + rnd(rI - mI, Sm), P)
    eI  = sat(rI - m'I, P)
    zI  = sat(yI - m'I, P)

and the same for Q.

Channel estimate.

    H'I = sat(HI + rnd(eI xI + eQ xQ, P - 1 + Sh), P)
    H'Q = sat(HQ + rnd(eQ xI - eI xQ, P - 1 + Sh), P)

Covariance.

    c'II = satu(cII + rnd(eI eI - cII 2^(P-1), P - 1 + Sc), P - 1)
    c'QQ = satu(cQQ + rnd(eQ eQ - cQQ 2^(P-1), P - 1 + Sc), P - 1)
    c'IQ = sat(cIQ + rnd(eI eQ - cIQ 2^(P-1), P - 1 + Sc), P)

Gain, from the estimate as read. The gain conj(H) / abs(H)^2 is kept as H,
the reciprocal mantissa R and the exponent n. It depends only on table data,
so it is computed on the prefetch side, ahead of the decision.

    U = HI HI + HQ HQ
    n = lead(U),  R = Rtab[frac7(U)]         (for U > 0)

Re-equalized sample, which is z conj(H) / abs(H)^2 in Q3.9.

    AI = zI HI + zQ HQ
    AQ = zQ HI - zI HQ
    oI = sat(rnd(AI R, n), 12)
    oQ = sat(rnd(AQ R, n), 12)

LLR scales, from abs(H)^2 as read and the inverse of the updated
covariance. The I scale is abs(H)^2 over the variance of I given Q, which is
D / c'QQ, and the Q scale likewise with c'II.

    D  = c'II c'QQ - c'IQ c'IQ
    sI = satu(rnd(U NI Rtab[frac7(DI)], lead(DI) + P + 7), 8)
    sQ = satu(rnd(U NQ Rtab[frac7(DQ)], lead(DQ) + P + 7), 8)

For D > 0, DI = DQ = D, NI = c'QQ and NQ = c'II, so one reciprocal of D
serves both scales. For D <= 0, DI = c'II, DQ = c'QQ and NI = NQ = 1, which
is the diagonal form. A scale whose DI or DQ is 0 is 255.

The three covariance entries are rounded and saturated one by one, so the
updated matrix can lose its positive determinant although a true covariance
cannot, and a singular matrix has no inverse. The diagonal form is then used
because the variance of I alone is never below the variance of I given Q, so
the fallback never claims more confidence than the data gives. With c'IQ = 0
both forms give abs(H)^2 over the component's own variance, up to the
rounding of the reciprocal. U NI is below 2^(3P-1) and D below 2^(2P-2), and
the shift lead(D) + P + 7 gives the scale in the units of abs(H)^2 / (4 c)
for both forms, with c in Q1.(P-1).

Write-back. H', m', c'II, c'QQ, c'IQ, sI and sQ replace the entry. An invalid
decision leaves every field of its entry unchanged.

Output. An invalid decision, or a valid one with U = 0, gives an erasure.
Otherwise the word is {sQ, sI, oQ, oI}.

The updated estimate is used from the next pass. The gain and the scales
always use abs(H)^2 as read.

4 Pipeline and latency
======================

Decisions travel down the spine and output words travel back through the same
number of stations for every channel, so all four channels have one fixed
latency. Stations are plain registers, because acceptance is decided at the
port. The latency counts from the clock edge at which a decision is accepted
(decN_valid and decN_ready both high) to the edge that loads its output word
into the output port register. The word is then presented at the ports for
one cycle and is taken by the decoder at the next edge.

=================================================== ========
Segment                                             Cycles
=================================================== ========
decision port register                              1
two stations in the spine                           2
partition, input register to output register        22
two stations in the spine                           2
output port register                                1
total                                               28
=================================================== ========

The limit is 30. The two stages of the joint LLR scales took two of the
four spare cycles, and the other two are kept for stages that timing closure
may add.

The port budgets at the top are the ones below. The north budgets count from
clk_core_out at its pin. Every port is driven by a BUFx2_ASAP7_75t_R and
loaded with 10 fF.

=============== ================ ============ ============
Ports           Clock            Input delay  Output delay
=============== ================ ============ ============
decN_*          clk_core_out     390 ps       440 ps
llrN_*          clk_core_out     --           440 ps
fft_*           clk_fft          1,220 ps     440 ps
=============== ================ ============ ============

The partition stages are arranged as follows. The sample read is issued when
the decision enters the partition, because the buffer that it reads follows
from the decisions before it. The table entries and the gain are ready
before the decision arrives. Each decision takes the STEPS value held when
it enters the partition.

======= ========================================================================
Stage   Work
======= ========================================================================
0       input register, sample read address, STEPS taken
1-3     sample word read and entry select
1-4     Gray decode and amplitudes, aI K[q] and aQ K[q], rounding to x
5-8     H x, residual r
9-10    mean m'
11      cancelled residual e and cancelled sample z
12-15   e conj(x) and e e, updates of H and the covariance
12-17   z conj(H), A R, shift and saturation
15-17   U again, from H as read
16-17   D
18-19   choice of form, leading one and fraction, reciprocal mantissa,
        U c'QQ and U c'II
20-21   numerator times the mantissa, scales
22      output register; the word is written back two cycles later
======= ========================================================================

4.1 Partition port budgets
--------------------------

Every port of ``yice_chan`` is registered inside the partition, and the
spine station on the other side of it is a register too, so a boundary path
runs from one register to the next through the pin and nothing else. The
partition pins sit on the spine edge at the height of the datapath band, and
each channel's stations are placed in the spine beside that edge, so the top
level's share of such a path is one clock-to-output, one wire across part of
the 54 um spine and the skew between the top's station leaf and the
partition's own tree.

The estimate below is for the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

=================================== ========== ==========================================
Part of a boundary path             Time       Basis
=================================== ========== ==========================================
station clock-to-output             55 ps      DFFHQNx1 at SS, 10 fF
spine wire and one buffer           45 ps      up to 60 um from station to pin
skew, top leaf to partition tree    100 ps     not known before clock tree synthesis
top level's share                   200 ps
=================================== ========== ==========================================

The budget is 40% of the period on both sides, which gives the top level
about twice its estimated share and leaves the partition the rest of the
cycle.

=============== ================= ================== ==========================
Mode            Period            Input and output   Left inside the partition
=============== ================= ================== ==========================
func            976.5625 ps       390 ps             556 ps, less setup
shift           10,000 ps         4,000 ps           5,970 ps, less setup
=============== ================= ================== ==========================

The inside share is the period less the budget and the 30 ps setup
uncertainty. The partition needs about 100 ps of it for a pin-to-register or
register-to-pin path. The budgets count from the mean clock arrival at the
partition's registers, so they hold unchanged once its tree is built. scan_en
is held by case analysis in each mode and has no budget. In func the setup
checks of scan_in and scan_out are waived, because no chain shifts there.

5 Memories
==========

5.1 Tables
----------

Each partition contains twelve single-port 256 x 128 SRAMs behind the wrapper
``yice_sram``. The tables below are laid out in them. A word holds four 32-bit
entries or two 64-bit entries.

======================= ====== =========================== ====================================
Table                   SRAMs  Entry                       Placement of word w
======================= ====== =========================== ====================================
symbol buffer 0 and 1   2 + 2  {Q, I}, 16 bits each        subcarriers 4w..4w+3, SRAM w >> 8
estimate H              2      {HQ, HI}, 16 bits each      subcarriers 4w..4w+3, SRAM w mod 2
mean m                  2      {mQ, mI}, 16 bits each      subcarriers 4w..4w+3, SRAM w mod 2
covariance and scales   4      64 bits, below              subcarriers 2w, 2w+1, SRAM w mod 4
======================= ====== =========================== ====================================

Entry j of a word lies in bits 32j+31 to 32j, or 64j+63 to 64j for the
covariance table. The address in the SRAM is w with its SRAM select bits
removed.

The covariance entry holds the following fields.

======== ===========
Bits     Field
======== ===========
15:0     cII
31:16    cQQ
47:32    cIQ
55:48    sI
63:56    sQ
======== ===========

5.2 Schedule
------------

A pass reads one word of H, one of m and two of the covariance table every
eight cycles, and writes each back once all its entries are done. Each word
is read a second time in a spare slot, when the first decision of the word
reaches stage 18, and the write-back merges the new fields of its valid
entries into that copy. An erased or unprocessed entry so keeps every stored
bit, those below PREC included, and no pipeline stage carries the old entry. The read of
the next word and the write-back of the previous one fall on different SRAMs,
because words alternate between SRAMs. This bank interleaving of
single-port memories follows the FHE NTT accelerator ASIC report (section
II.D, Design Choices). The SRAMs have no write mask, so the
write-back holds the whole word. The tables persist across symbols, so the
prefetch runs ahead in subcarrier order and wraps from word 511 to word 0
without regard to the symbol. Only the sample read depends on the symbol.

A write-back is made when the last entry of a word is done, and also when a
decN_last ends a pass early. That partial word is written with its
unprocessed entries unchanged.

5.3 Table initialization
------------------------

Initialization writes every word of H, m and the covariance table in 256
cycles, one address of all eight SRAMs at a time. It sets H = (HINIT, 0), m =
0, cII = cQQ = CINIT, cIQ = 0 and both scales to 0. The symbol buffers are not
touched. The partition copies HINIT and CINIT when the CTRL.init write reaches
it, and the initialization uses the copy, so a later write of either register
takes effect at the next initialization. After a core reset the copy holds
the reset values.

A partition initializes its tables after every reset, before it can hold a
full buffer. A write of CTRL.init starts the sequence of section 7.3. A write
of CTRL.init that reaches the partition while an initialization is in
progress, in its last sweep cycle too, restarts it with a new copy of the
seeds and sweeps every address again from 0, so no request is held or lost. The
partition discards every prefetched word when initialization starts, so no
write-back can restore an old value, and restarts the prefetch at the word of
its next subcarrier when it ends.

6 Symbols and decisions
=======================

6.1 Symbol buffers
------------------

Each partition has two symbol buffers. A buffer is empty, filling or full,
and a full buffer records its symbol number and whether it is bad. The oldest
full buffer is the head.

A sample beat is handled as follows.

* Beat 0 with a buffer filling closes that buffer as full and bad.
* Beat 0 then opens an empty buffer for the beat's symbol number and writes
  into it. With no empty buffer the whole symbol is dropped, and the
  partition ignores beats until the next beat 0.
* Another beat with a buffer filling and the filling buffer's symbol number
  is written at its own index. If the index is not the one after the previous
  beat, the symbol is marked bad.
* Another beat with a buffer filling and another symbol number closes that
  buffer as full and bad, and is not written. Its symbol arrived without beat
  0 and is not received.
* Beat 1,023 closes the filling buffer as full.
* A beat with no buffer filling is ignored.

Every buffer that becomes full, good or bad, sends one credit to the port,
unless section 6.3 frees it at once, and every buffer released as skipped
sends one debit.
The FIFO never waits for a partition, so one channel with two full buffers
never blocks the others or a configuration packet.

6.2 Acceptance at the port
--------------------------

``yice_port_ctrl`` keeps a credit count for each channel. It adds one for
each credit from the partition, and takes one for each accepted decN_last and
one for each debit from the partition. decN_ready is high exactly when all of
the following hold:

* the credit count is above zero;
* no decision was accepted in the previous cycle, so at most one is
  accepted every two cycles;
* the channel's root clock gate is open and is not about to close;
* no early-last hold-off and no table initialization is in progress;
* no skip hold-off is in progress;
* the core domain is out of reset.

Acceptance therefore resumes, whenever the other conditions hold, at edge
a + 33 after an early decN_last accepted at edge a, at edge a + 30 after a
decision accepted at edge a that sets the skip hold-off, and at edge s + 320
after a table initialization whose stop began at edge s.

The count is a 3-bit two's complement number. It can fall below zero for a
few cycles when a decN_last is accepted while a debit is on its way up the
spine, and decisions then wait until credits bring it above zero again.

A decision, once accepted, never waits, so every accepted decision yields
exactly one output word at the latency of section 4. The port counts
subcarriers like the partition. A decN_last on a subcarrier other than 2,047
is a framing error. It still releases its buffer as below, and the port then
holds decN_ready low for 32 cycles after it, so that write-backs end and the
prefetch restarts at word 0 before the next decision.

The port sets the skip hold-off when it accepts a decision at a symbol start
(section 6.3) that does not follow its decN_last in order:

* one whose symbol number is not that of the decN_last before it plus one,
  modulo 4 (the boundary case);
* the first decision at a symbol start after an accepted decision that was not
  at a symbol start and whose symbol number differed from that of the decision
  before it (the within-symbol case).

For a decision accepted at edge a that sets it, decN_ready stays low until the
decision has left the block: the port's flight count reaches zero after edge
a + 28, and the next decision is accepted at edge a + 30 at the earliest. By
then any debit of that decision has reached the count, and no debit ends the
hold-off sooner. A core reset clears the hold-off. The decision port register
reads symbol 0 and no last after a core reset, so nothing arms the
within-symbol case before the first decN_last accepted after the reset. In
ordered traffic every decision of a symbol, in every pass, carries the same
symbol number and the decision after a decN_last carries the next one, so the
hold-off never sets and the pass and latency of section 4 stay.

The boundary case covers the skips at a symbol boundary of section 6.3, so
that no decision is accepted against the credit of a skipped buffer. The
partition takes a within-symbol skip at the first decision of the new symbol,
which is not at a symbol start, and those decisions are erased as out of line
in any case, so the within-symbol case only delays the first decision after
the next decN_last by 28 cycles.

6.3 Decisions in the partition
------------------------------

The partition counts the subcarrier k of each decision from 0, wrapping from
2,047 to 0. A decN_last always sets the next k to 0. A decision is at a
symbol start when the decision before it on the channel was a decN_last, so
after a core reset no decision is at a symbol start until the first
decN_last.

The partition numbers symbols with two 12-bit counts, one for its channel's
stream and one for the decoder, so that it can tell a decoder that lags from
one that has skipped. Symbol numbers on the ports count modulo 4, and the
counts extend them by the steps that the partition observes.

* A beat starts a new symbol of the stream when it is beat 0 or when its
  symbol number differs from that of the previous beat of the channel. The
  stream count then advances by (beat symbol number - previous beat symbol
  number) mod 4. Symbols dropped at beat 0 and symbols received without
  their beat 0 are counted, although no buffer holds them. A buffer opened
  by a beat 0 records the stream count of its symbol.
* Each accepted decision advances the decoder count by (decision symbol
  number - symbol number of the previous decision) mod 4. After a core reset
  the previous decision reads symbol 0 and no last.
* After a core reset the decoder count is set at the first decision that
  finds a full buffer, to that buffer's count minus d, with d = (buffer symbol
  number - decision symbol number) mod 4. The decoder is so taken to lag the
  first symbol held after the reset by 0 to 3 symbols. The partition is in
  step from that decision until the next core reset.

For a full buffer b, e(b) is the count of b minus the decoder count, a 12-bit
two's complement number. e(b) = 0 means that b holds the decision's symbol,
e(b) > 0 a newer symbol, which the decoder lags, and e(b) < 0 an older one,
which the decoder has passed.

A decision is out of line when it is not at a symbol start and its symbol
number differs from that of the decision before it, and so is every later
decision up to the next decN_last. The decoder has then left a symbol without
its decN_last and started another at its subcarrier 0, which the partition
counts from where the first one stopped. After a core reset every decision is
out of line until the first decN_last, because the partition's count restarts
at 0 while the decoder may be anywhere in a symbol.

The head h is the oldest full buffer, and o the other buffer. The pairing is
given in the table below.

=============================== ============== ==========================================
Head                            Decision       decN_last
=============================== ============== ==========================================
none                            erasure        no buffer released, credit returned
e(h) = 0, good, in line         valid          releases h
e(h) = 0, bad or out of line    erasure        releases h
e(h) > 0                        erasure        h kept, credit returned
e(h) < 0                        erasure, skip  skip; releases o if it is full with
                                               e(o) = 0, otherwise credit returned
=============================== ============== ==========================================

A skip releases h as skipped and sends one debit to the port, which withdraws
the credit of the skipped buffer. When o is full and older too, the same
decision skips it as well, and the two debits go up in consecutive cycles. A
credit returned is one more credit to the port, because its count fell at the
decN_last.

In step, a buffer that becomes full with e < 0, or with e = 0 after the
decN_last of its count, holds a symbol that the decoder has passed or ended
while it was still filling. It is freed at once, with no credit and no debit.
Every other buffer that becomes full sends one credit, so the port's count
equals the number of full buffers once every credit and debit on its way has
arrived.

A valid decision also needs an order of 1 to 12 and its table words ready.
Order 0 or 13 to 15 gives an erasure with the same buffer outcome. An
erasure of the pairing or of the order field never updates a table. A valid
decision with U = 0 gives an erasure and updates its entry.

A release by a decN_last takes effect before the sample beat of its cycle,
so a beat 0 in that cycle can open the released buffer. A skip takes effect
after the sample beat of its cycle, so a beat 0 in that cycle still finds the
skipped buffer full (section 6.1).

This pairing recovers from lost, dropped and skipped symbols and from stalls.
After a core reset both buffers are empty, and the decoder's decisions are
erased until its first decN_last, which keeps a newer head or releases its
own. A decoder that waited at subcarrier 0 across a core reset so loses one
symbol. A loss of lock lasts far less than one symbol (21 us)
and gives a lag of at most three: with the decoder on symbol h and h + 1
full, h + 2 is dropped at beat 0, the lock is lost during h + 2, and the first
symbol held after it is h + 3. A decoder that stalls while the stream goes on
finds newer symbols in both buffers, and its decisions are erased until it
reaches them. A decoder that skips passes its head and skips it. The outcomes
of a skip of symbol s in step are as follows.

* At a symbol boundary, with s + 1 full: the first decision of s + 1 is
  erased and skips s, and every later decision of s + 1 is paired with its
  own buffer.
* At a symbol boundary, with s + 1 still filling: the first decision of s + 1
  skips s and is erased. It sets the skip hold-off of section 6.2, so no
  decision is accepted before its debit has reached the port, and later
  decisions wait for s + 1 and are paired with it.
* Within a symbol (the decoder leaves s without a decN_last and starts s + 1
  at its subcarrier 0): the first decision of s + 1 skips s. Every decision of
  s + 1 is out of line and erased, and its decN_last releases s + 1, or frees
  it when it fills. The first decision of s + 2 is paired with its own
  buffer. The decoder loses the rest of s and all of s + 1.
* Two symbols in a row at a boundary: the first decision of s + 2 is erased
  and skips s, and s + 1 with it when s + 1 is full, or frees s + 1 when it
  fills. It sets the skip hold-off, so the decoder loses only that decision.
* A symbol whose only decision is its decN_last, after a skip: that decN_last
  skips the head and releases its own buffer, or its own buffer is freed when
  it fills.

No decision is paired with a buffer that holds another symbol, and no
decision that is read at another subcarrier is valid, for any sequence of
skipped symbols, lags, stalls, lost beats, symbols dropped at beat 0 or
received without it, framing errors, early lasts, table initializations and
resets, under three conditions. The decision that sets the decoder count
after a core reset must belong to the first symbol held after the reset or to
one of the three before it. The decoder must move on by at most three symbols
from one decision to the next. It must stay within 2,047 symbols of every
full buffer. At that one decision after a core reset, 2-bit symbol numbers
cannot tell a lag of three from a decoder that has skipped the first symbol
held, so a decoder that skips it before its first decision after the reset,
or that lags it by four or more, is paired with the samples of a symbol four
apart until the next core reset.

7 Configuration
===============

7.1 Channel registers
---------------------

Each partition has the registers below, written by configuration packets.
They cannot be read. Unlisted addresses and bits are ignored.

======= ======== ============= ================================================
Addr    Name     Reset         Fields
======= ======== ============= ================================================
0       CTRL     0             bit 0 init: a write of 1 starts table initialization
1       STEPS    0x0543        [3:0] Sm, [7:4] Sh, [11:8] Sc, each 0 to 15
2       HINIT    0x4000        initial HI, Q2.14
3       CINIT    0x0100        initial cII and cQQ, Q1.15
======= ======== ============= ================================================

7.2 Global registers
--------------------

The top has one global register.

======= ======== ============= ================================================
Addr    Name     Reset         Fields
======= ======== ============= ================================================
0       GATE     0             [3:0] hold the root clock gate of channel N open
======= ======== ============= ================================================

7.3 Writes against traffic
--------------------------

A write of STEPS takes effect between two decisions of its channel, and
each decision uses one whole STEPS value. Which decision is the first to use
the new value is free, so a test that checks
results writes STEPS only while its channel has no decision in flight.

A write of CTRL.init stops acceptance on its channel, waits 32 cycles for the
pipeline to drain, initializes the tables, and lets acceptance resume 320
cycles after the stop. The decisions accepted before the stop use the old
tables, and every later one uses the initialized tables.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The clocks below are named alike in every constraint file.

=============== ============================ ============== ===============
Clock           Source                       func period    shift period
=============== ============================ ============== ===============
clk_core        u_pll/clk_out                976.5625 ps    none
clk_ref         port clk_ref                 9,765.625 ps   10,000 ps
clk_fft         port clk_fft                 2,441.40625 ps 10,000 ps
clk_core_out    port clk_core_out, generated 976.5625 ps    10,000 ps
=============== ============================ ============== ===============

In shift mode the core registers take clk_ref through the bypass mux. The
partition's clock is clk_core on its port clk in both modes. Uncertainty is
30 ps for setup, which includes the 8 ps of PLL jitter, and 8 ps for hold.
clk_core, clk_ref and clk_fft are asynchronous to each other. The north port
budgets count from clk_core_out at its pin, and the north port registers lie
on one ungated leaf at the north edge, balanced to it.

8.2 Resets
----------

rst_n resets every domain. It resets the PLL sequencer, which holds the PLL
in reset, waits for a stable lock, opens the core clock with the core reset
still asserted, holds every root gate open for at least 32 cycles of reset,
and then releases the core reset. Loss of lock resets the core domain alone.
rst_fft_n resets the FFT domain alone.

The sequence runs on clk_ref, with the counts below. The PLL's reset pin comes
from a register on the falling edge of clk_ref that copies the sequencer's
hold term, so it changes half a reference period away from the rising edge at
which the PLL samples it and meets the pin's 200 ps setup and 80 ps hold for
any skew of the reference tree.

=================================== ==========================================
Step                                Length
=================================== ==========================================
PLL reset after rst_n or lock loss  16 reference cycles
stable lock                         16 consecutive reference cycles of lock,
                                    after a two-stage synchronizer
core clock open, core reset held    8 reference cycles
core reset held, root gates open    32 core cycles more, then released
=================================== ==========================================

The time from the release of rst_n to the rise of fft_ready is the sum of
these steps, counted from the first clk_ref edge after the release: the two
stages of the reset synchronizer, the 16 reference cycles of PLL reset, the
PLL's lock time, the two stages of the lock synchronizer, the 16 of stable
lock and the 8 with the core clock open, then 33 core cycles of core reset
and the FIFO's release through its synchronizers on the core clock and on
clk_fft. With the simulation model's lock time of 24 reference cycles this is
about 72 reference cycles (7.0 us). The bench's +test=idle on the RTL of
release 1.5 measured lock 42.2 reference cycles after the release and
fft_ready 29.6 reference cycles after lock.

=================== =============================================================
Reset               Effect
=================== =============================================================
rst_n               all domains; the core waits for lock as above
loss of lock        core domain: credits, symbol buffers, stations, partitions
rst_fft_n           FFT domain: port registers and the FIFO write side
=================== =============================================================

A reset of either FIFO side is synchronized into the other, so no beat is
delivered twice. A core reset clears both pointers, which stay at zero until
both sides are out of reset. The FFT-side reset stops the write pointer at
once, and the read side takes it only through a two-stage synchronizer on the
core clock, for its assertion and its release. Until it is seen there, the
read side delivers only whole beats that had crossed before. Then it drops its
head and moves its read pointer up to the write pointer, so the FIFO is empty
when both sides run again. The write pointer is kept in Gray code alone, so
the FFT reset, which falls at any phase, changes at most one of its bits.
fft_ready stays low until both sides run. A synchronizer on the core clock, reset by
rst_n alone, also holds the north ports and the FIFO write side until the core
clock has run, so no output depends on a start state. Beats lost in the FIFO
leave a gap, which
marks their symbol bad. decN_ready, llrN_valid and fft_ready are ANDed after
their registers with the asynchronously asserted reset of their domain, so
they are low from the first instant of a reset, with or without a clock.

Every register but the reset synchronizers and the core reset copies in
``yice_clk_ctrl`` has a synchronous reset, because ASAP7 scan flip-flops have
none. Each core reset copy is the second stage of a reset synchronizer that
the core request (rst_n and the sequencer's core request) clears
asynchronously, so no power-up state can release the core reset at the first
core edges. The first stage adds one cycle to the 32 of the table above.

8.3 Modes
---------

In ``func`` test_mode and scan_en are 0. In ``shift`` both are 1, the bypass
mux feeds clk_ref to the core root, and the root gates are held open by their
test enable. Each partition has four scan chains and the top four (two core,
one FFT, one reference), on scan_in[19:0] and scan_out[19:0]. No chain mixes
clocks, and reset synchronizers and the core reset copies stay out of chains.

9 Clock gating and idle
=======================

Each partition and its stations sit behind one root clock gate beside the
PLL. ``yice_clk_ctrl`` opens a channel's gate while the core reset is
asserted, when the channel has samples in the FIFO or on the sample bus, on a
registered wake request from its north port (decN_valid), on a configuration
write to it, while its busy is high, and while its GATE bit is set. busy is
high while the partition holds a full or filling buffer, a decision in its
pipeline, a pending write-back or an initialization. The gate closes after 64
idle cycles. The port first withdraws decN_ready, and the gate closes only
after every accepted decision has left the pipeline.

In the idle run (no grants, PLL locked) only the activity control, the FIFO
pointers and synchronizers, the north port registers, the clock spine up to
the root gates, the north port leaf and clk_core_out toggle, together with the
clk_fft tree up to its gates and the clk_ref tree. Every clock gate is closed,
and each partition draws only its leakage (run 19 in the table of runs).

10 Floorplan
============

The block is 411.696 x 495.52 um (1.204, taller than wide). Two pairs of
partitions flank a north-south spine. The western partitions are placed R0
and the eastern ones MY, so every partition faces the spine with its pins.
The PLL sits in the spine at the centre, between the pairs. This outline was
fixed at RTL freeze.

=========================== ===================== ==========================================
Object                      Size                  Place
=========================== ===================== ==========================================
partition                   178.848 x 239.76 um   corners, 12 um channel north to south
spine                       54 um                 411.696 - 2 x 178.848
PLL                         30 x 36 um            centre of the spine, pins facing south
PLL keep-out                40 x 46 um            5 um placement halo
root clock gates            --                    just south of the PLL
north ports and registers   --                    north edge, within the spine's width
south ports                 --                    south edge, within the spine's width
FIFO, parser, distribution  --                    spine, south half
=========================== ===================== ==========================================

The outline follows from the partition utilization of 52%. The routed
partition holds 22,314 um2 of standard cells, taps and SRAMs (16,854 um2 of
them SRAM), which needs a core of 42,912 um2. With the shape of the plan
(height 1.34 times the width) that is about 179.2 x 239.6 um. The height is
rounded to a multiple of 2.16 um (eight rows, 45 M4 tracks) and the width to
a multiple of 0.432 um (eight sites, nine M5 tracks), so that the mirrored
copies stay on the top's grids. The block is then 2 x 178.848 + 54 um wide and
2 x (239.76 + 2) + 12 um high.

The partition's utilization is the area of its SRAMs, standard cells and
taps over the core, as the floorplan check computes it. From release 1.2 on
it is judged on the final routed layout of each release, as it was for 1.1.
Release 1.0 was judged at placement (52.70%) and measured 53.36% routed.

The outline was kept when the joint LLR scales were added after the freeze.
On it the routed partition of that RTL holds 23,116 um2, a utilization of
53.9% (runs 17 and 21 in the table of runs).

The PLL view obstructs M1 to M7 over the PLL's body and leaves its signal pins
open on M5 at the south edge. Its supply pins are bars on M8 across its body,
fed from M9 straps under its own pads. The top adds routing blockages on M1 to
M7 over the body, which stop 1 um short of the pins, and allows no top-level
wire on M1 to M7 inside the PLL outline but the pin stubs.

Inside a partition the twelve SRAMs stand in two rows of six, flush with the
north and south edges, in back-to-back pairs whose pin edges face vertical
logic channels of 19.6 um. The datapath lies in an east-west band of 71.76 um
between the rows, and the partition pins lie on the spine edge at the band's
height, on M4. The symbol buffers take the outer positions and the
read-modify-write tables the positions nearest the band.

Partitions route signals on M1 to M6 and put their supply pins on M6. The top
routes signals on M1 to M7, and its grid uses M7 to M9 with the bumps on M9.
The PLL has its own supply VDDPLL from dedicated bumps. The static IR-drop
limit of 3% per rail is shared out as 1.0% in the partition and 2.0% at the
top, with each SRAM taken at 2.5 mW and the PLL at 4 mW.

11 RTL freeze
=============

The RTL was frozen at commit fe3bbc4, with PREC = 12 and the outline above.
Later RTL changes need a reason from a report, a review or a failing test.

The changes below followed, each with its reason (commits 4aa837f, 55966df,
which gave the reset copies of L4 their first synchronizer stages, and
f97e52f), and the RTL is frozen again at commit f97e52f.

=========== ================================================ ==========================================
Reference   Change                                           Reason
=========== ================================================ ==========================================
L6          LLR scales from the inverse of the whole         the cross term was updated and stored but
            updated covariance (section 3.3); partition      reached no output, so it served no
            latency 22 and block latency 28 cycles           function and its faults were unobservable
L4          core reset copies in the clock control made the  from some power-up states the core reset
            second stages of reset synchronizers cleared by  could release for one cycle at the first
            the core request (section 8.2)                   core edge
R12         abs(H)^2 for the scales formed again from H as   the partition's utilization was 53.17% at
            read, and the numerators formed two stages       placement against 52% +/- 1 point on the
            later; function and latency unchanged            frozen outline (record R12)
=========== ================================================ ==========================================

Release 1.0 is commit 11f25db. The RTL in ``rtl/`` stays that of release 1.0,
and the RTL of releases 1.1 and 1.2 are the changes below, each kept as a
patch in ``eco/`` (design review, rows E1 to E5 and A1 to A5).

=========== ================================================ ==========================================
Reference   Change                                           Reason
=========== ================================================ ==========================================
L5, E1-E5   skip of an older head in step (section 6.3),     a decoder that skipped a symbol had its
            debit output of the partition carried up the     later symbols paired with the samples of
            spine beside credit, signed credit count at      others; latency, pass and the ports of
            the port (release 1.1)                           yice_top unchanged
A1-A5       nine register banks of the partition clocked     the area report: the partition's
            by clock gates (enable, test enable on scan_en)  utilization was 53.37% on the 1.1 final
            in place of their feedback multiplexers, each    layout against 52% +/- 1 point, and the
            bank one packed register in its own generate     multiplexers held about 0.4 point;
            block (release 1.2, section 13)                  function, latency and ports unchanged
=========== ================================================ ==========================================

12 Release 1.1
==============

Release 1.1 is built as an ECO of the release 1.0 layouts at both levels, so
that the signed-off placement, clock trees and routing stay as they were. The
1.1 RTL is synthesized only to prove the ECO's netlists equal to it and to
count its cells.

The table below lists the logic that each level gains. The new registers are
scan flip-flops spliced into the chain of a neighbour on the same clock leaf.

=========== =========================================== ===================================================
Level       Registers                                   Logic
=========== =========================================== ===================================================
yice_chan   in_step, sym_start and debit in chan_seq    the skip, from the decision register, the buffer
                                                        states and symbols and head_buf; gates between the
                                                        1.0 next-state nets and the D pins of the buffer
                                                        states, head_buf, read_due and read_sel; the debit
                                                        pin on the spine edge
yice_top    bit 2 of each llr station, mid and end      the debit taken off each port's count where the
                                                        1.0 logic reads the count, and ready held low
                                                        unless the new count is above zero
=========== =========================================== ===================================================

The skip acts on the next state after the sample beat of its cycle (section
6.3), because the edit applies it at the D pins behind the 1.0 logic. A skip
on a decN_last keeps the 1.0 credit return and sends a debit beside it, so the
credit logic of 1.0 is left as it was.

The same ECO raises the hold slack of every SRAM input of the partition to at
least 5 ps at FF, with a buffer ahead of each input below 8 ps in the ECO's
own timing, because the SRAM view is typical only.

13 Release 1.2
==============

Release 1.2 lays the partition out again on the 1.1 outline, grid and pin
positions, from the 1.1 RTL with the clock-gate patch ``eco/rtl_1v2.patch``,
and keeps the 1.1 top layout. Its function, modes, constraints and every
figure of 1.1 stay, and the partition's final routed utilization must be at
most 53.0%.

The table below lists the gated banks, with the flip-flops that synthesis
keeps of each. Each gate is an ICG cell whose test enable is scan_en, so that
every register of a bank shifts in shift mode.

=========== =============================== ============= ============================================
Module      Bank                            Flip-flops    Gate enable
=========== =============================== ============= ============================================
chan_symbuf even half of the write word     64            a sample beat with an even index
chan_symbuf write word                      128           a sample beat with an odd index
chan_symbuf read word (word_s2)             96            a read in the cycle before
chan_tables gather word e, one of four      128 each      table initialization, the first result of a
                                                          group that rereads its base, or an update of
                                                          entry e
chan_tables read slot p, one of two         336 each      the slot's load
=========== =============================== ============= ============================================

In the layout each gate is copied to the leaves of the clock tree, one copy
for at most 24 of its registers in place of a leaf buffer, so that a gated
register is clocked about as late as an ungated one; the copies share the
gate's enable and are proved equal to the single gate of the synthesis.

No gated bank has a reset, so no reset term enters a gate's enable, and the
four-state reset check runs with every bank's gate held shut. The SRAMs'
clock pins hang on branches of the clock tree that no gate follows. The
partition's clock insertion delay must stay within 10 ps of 1.1's at SS and
FF, because the top keeps its 1.1 tree.

The top keeps its 1.1 layout: its final DEF comes out of the 1.2 stages
byte-equal to 1.1's, and its netlist holds the same instances and
connections. Its sign-off configuration therefore lists no [frozen], which
judges a fix or an ECO against its start; a kept layout has no change to
judge. ``make r12-check-top-kept`` is the record that the top was not laid out
again, and runs in ``make signoff``. Everything else that signs the top off
is judged on the 1.2 top with the 1.2 partition's views: timing, equivalence,
LVS, DRC, static drop, power and the rest, and flat timing across both
levels. Should the new partition views ever call for repair at the top, that
repair is a scripted ECO on the 1.1 top, judged by [frozen] against the 1.1
final top with its cells under except and the reason.

14 Release 1.3
==============

Release 1.3 puts spare cells into the base layers of both levels, so that a
fix found after the base layers are released can be made in metal alone. It
is an ECO of the 1.2 final layouts and changes no RTL, constraint, outline,
pin, clock tree or placed cell of 1.2. Every target and figure of 1.2 holds.

14.1 Spare group
----------------

Every group holds the cells in the table below, all of types and drives that
the design already uses, and one tie-low cell. Every input of every cell in
the group, clock, scan enable and scan input included, is on that group's tie
cell, and every output is open. Each cell is dont_touch and is named
``spare_gNN_KIND``, with the group's number and the cell's kind and index
(``spare_g07_nand1``, ``spare_g07_tie``).

====== ===================== ======
Kind   Cell                  Number
====== ===================== ======
flop   SDFHx1_ASAP7_75t_R    2
nand   NAND2x1_ASAP7_75t_R   2
nor    NOR2x1_ASAP7_75t_R    2
inv    INVx1_ASAP7_75t_R     4
aoi    AOI21x1_ASAP7_75t_R   1
oai    OAI21x1_ASAP7_75t_R   1
xor    XOR2x1_ASAP7_75t_R    1
buf    BUFx2_ASAP7_75t_R     1
tie    TIELOx1_ASAP7_75t_R   1
====== ===================== ======

A group covers about 6.6 um of one row, 1.78 um2, so 28 groups add 0.12 point
to the partition's utilization (one point is 429 um2).

Spare flip-flops have no clock and stand on no scan chain in 1.3, so the
clock trees and chains of 1.2 stay. A fix that takes a spare flip-flop into
use hangs its clock pin on an ungated leaf, or on a leaf whose gate enable is
asserted in every cycle in which that register changes, and stitches it into
that leaf's chain, both in metal. A register on a gated leaf whose gate it
holds shut never sees the event that clears it.

14.2 Grid and reach
-------------------

Every logic cell of a level (taps, endcaps, filler and decaps aside) must be
within 40 um, Manhattan and centre to centre, of every cell of some group.
Groups start on the grid points below and are then legalized onto the nearest
free sites with every 1.2 cell locked. A legalized group spreads over about
3 um, so the grid is laid out for about 36 um.

=========== ========================================================= ======
Level       Grid                                                      Groups
=========== ========================================================= ======
yice_chan   two groups in each of the eight SRAM channels, at a        28
            quarter and three quarters of its 84 um length; two rows
            of six across the 71.76 um datapath band, at a quarter
            and three quarters of its height
yice_top    one column on the spine's axis, north and south of the     42
            PLL keep-out, at most 21 um apart; two groups in each
            strip beside the keep-out; four groups at each decision
            port, at the centre of the port's registers on the
            ungated core clock leaf
=========== ========================================================= ======

A group on the spine's axis reaches a cell at the spine's edge 26 um away
across, so the column must stand at most about 21 um apart along the spine.
Taps and endcaps in the 12 um channels between the partitions lie about 180
um from the spine and are left out of the reach.

14.3 Port groups
----------------

Review row L8 is to be closed at each decision port in a later release by a
metal-only ECO from spares. A trial of that hold-off, an RTL sketch kept as
``r13/l8_trial.patch`` and applied to no release, is synthesized alone from
the cell kinds of a spare group by ``make r13-trial``. One port needs the cells
below. Within 20 um of each port's registers on the ungated core clock leaf
there must be at least twice as many spare cells of each kind, and every spare
flip-flop within that bound must be within 20 um of a register on an ungated
leaf, on which its clock would hang.

====== ============== =====================
Kind   Trial, a port  Needed within 20 um
====== ============== =====================
flop   1              2
nand   4              8
nor    2              4
inv    3              6
aoi    2              4
oai    1              2
xor    1              2
====== ============== =====================

NAND2 sets the number: four groups stand at each port. The trial's register
is on the port's ungated core clock, not on the gated decision clock, so that
the hold-off clears when the partition's debit arrives.

14.4 Checks
-----------

The spare census of each final layout (``make r13-check-census``) counts the
groups and cells by kind, and checks every input on its group's tie, every
output open, dont_touch and the names, the reach, and the port bounds of
section 14.3. ``make r13-check-census-probe`` deletes the group whose loss
leaves the largest reach from a copy of each layout in memory, and passes only
if the census then fails. The floorplan and scan check and the flat timing
check count the spare flip-flops apart and hold their number to the census.

15 Release 1.4
==============

Release 1.4 adds the skip hold-off of section 6.2 at the top's four decision
ports, so that a skip in step loses only the decisions given in the table
below. It is made in metal and via layers only, on the spare cells of release
1.3: no cell of the 1.3 top is added, removed, moved or resized, filler
included, and the partition is that of 1.3 with its 1.3 views. Every other
target and figure of 1.3 holds.

============================== ============================================ =========================
Skip, in step                  Decisions lost in 1.4                        1.1 to 1.3
============================== ============================================ =========================
at a boundary, next full       the first of s + 1                           the same
at a boundary, next filling    the first of s + 1                           the first four of s + 1
within s                       the rest of s, all of s + 1, the first of    the same, but the first
                               s + 2                                        four of s + 2
two in a row                   s + 4 is paired with the samples of s        the same
============================== ============================================ =========================

15.1 Logic
----------

The hold-off takes three registers at each port, all on the port's ungated
core clock leaf with the synchronous core reset. The hold register sets at
the accepting edge of a decision that section 6.2 names and holds while the
flight count is above zero. The armed register sets at an accepted decision
that is not at a symbol start and changes symbol, once the seen register
shows a decN_last accepted since the core reset, and clears at the next
accepted decision at a symbol start. decN_ready is the ready register's
output, gated by the port's reset and clock term and by the hold register.
The set term is built beside the acceptance term, so nothing enters the D
cone of the ready register or of the early-last counter from the decision
inputs. The decision inputs are tapped after the first buffer of their hold
chains.

Each port takes 26 spare cells (28 at port 2, where synthesis left no single
net for a flight count of zero and a NAND and an inverter make one), 106 in
all, listed with their nets in the edits table of the ECO stage.

====== ====== ====== ====== ====== ====== ======
Port   flop   nand   nor    inv    aoi    xor
====== ====== ====== ====== ====== ====== ======
each   3      7      4      4      4      4
====== ====== ====== ====== ====== ====== ======

A spare register taken into use hangs on the nearest ungated leaf net of its
port, takes that leaf's scan enable and is stitched into the leaf's chain
between two neighbours, so each of four chains grows by the registers cut
into it.

15.2 Checks
-----------

The spare census of the 1.4 top (``make r14-check-census``) holds every spare
at its 1.3 place and cell, dont_touch, the spares in use on the nets of the
edits table and every other spare tied, and is seen to fail on the 1.3 top.
The scan check compares the chains with those of 1.3 grown by the spare
registers in use, and shifts through every chain. The floorplan and scan
check and flat timing count the spare registers in use as registers and the
tied ones apart. A layout XOR by layer of the 1.3 and 1.4 top GDS
(``make r14-check-xor``) lists the layers with changed shapes and fails on any
base layer, on a changed placement of a cell with base layers, or on a change
over the PLL; it is seen to fail between the 1.2 and 1.3 tops. The hand-off
spare list marks the spares in use with their port and gate.

16 Release 1.5
==============

Release 1.5 mends faults of release 1.4 in the partition's pairing and table
initialization, the input FIFO's reset crossing and the PLL's reset pin, and
lays both levels out again from the RTL. Its RTL and constraint changes are
``r15/rtl.patch`` on the 1.4 sources, and its bench changes
``r15/bench.patch``. The ports, the outline, the modes, the pass of 4,096
cycles and the latency of 28 cycles are those of 1.4.

================================ ============================================
Change                           Sections
================================ ============================================
seeds copied at CTRL.init, and   5.3
a restart of a running
initialization
stream and decoder counts,       6.1, 6.3
out-of-line decisions, skips of
both buffers, buffers freed when
filled too late, a beat of
another symbol closing a buffer
the FFT reset into the FIFO's    8.2
read side through a
synchronizer, the write pointer
in Gray code alone
the PLL's reset pin from a       8.2
falling-edge register on clk_ref
================================ ============================================

The losses of a skip in step are given below, beside those of 1.4.

============================== ============================================ =========================
Skip, in step                  Decisions lost in 1.5                        1.4
============================== ============================================ =========================
at a boundary, next full       the first of s + 1                           the same
at a boundary, next filling    the first of s + 1                           the same
within s                       the rest of s, all of s + 1                  and the first of s + 2
two in a row, at a boundary    the first of s + 2                           s + 4 paired with s
============================== ============================================ =========================

After every core reset the decisions up to the decoder's first decN_last are
erased, power-up included.

16.1 Layout
-----------

Both levels are laid out from the 1.5 RTL by the stages of the earlier
releases, in ``build/r15`` (``r15/release.mk``). The partition takes the
floorplan of ``flow/`` with its own pin placement and the placement, tree,
routing and repair stages of release 1.2. The top takes every stage of
``flow/`` and reads the new partition views. The spare groups of release 1.3
are placed on each routed level before its repairs, so the repairs see their
sites taken. The 1.4 hold-off is now synthesized from its RTL, so no spare is
in use. The flow reads one named release of each cell library at every
corner, the one that sign-off and flat timing read.

16.2 Checks
-----------

Two own checks cover the top's changes, each with a probe that must see it
fail on the 1.4 synthesized top. The FIFO reset check traces the fan-out of
rst_fft_n, through the FFT reset synchronizer and the clear arcs of its
registers, and fails when it reaches any core-clock register pin but the data
pin of a synchronizer's first stage (``make r15-check-fifo-reset``). The PLL
reset check times setup and hold at the PLL's rst pin at SS and FF, once with
the constraints as written and once with every path exception ignored, and
fails unless the path starts at a clk_ref register, both timings agree and
both slacks are not negative (``make r15-check-pll-reset``). The bench's
directed runs of the other faults are listed in the design review, section 7,
and in the run records.
