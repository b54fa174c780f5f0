=====================================
Yamuna-ICE interface
=====================================

1 Design
========

Yamuna-ICE is seen from outside as one FFT stream on the south edge and, on
the north edge, one decision stream and one output stream for each of its four
channels. Configuration packets travel in band on the FFT stream and write the
registers of section 5. Each channel is served by its own copy of the hardened
partition ``yice_chan``, whose ports are given in section 6 so that it can be
verified alone. Channels 0 and 1 belong to upstream port 0, and channels 2 and
3 to port 1.

This document gives what is seen at the ports and registers. The arithmetic
and the internal rules are those of the specification (Yamuna-ICE channel
re-estimator), which is cited by section number and title.

2 Ports of yice_top
===================

2.1 Port list
-------------

The ports are listed below in the order of the module header. N is the
channel, 0 to 3, and the seven north ports of channel 0 are followed by those
of channels 1, 2 and 3.

============== ==== ===== ========= ===== ===== =====================================================
Port           Dir  Width Clock     Edge  Reset Function
============== ==== ===== ========= ===== ===== =====================================================
clk_fft        in   1               south       FFT stream clock, 409.6 MHz, asynchronous to the core
clk_ref        in   1               south       PLL reference, 102.4 MHz, and scan clock in shift mode
rst_n          in   1     async     south       reset of every domain, active low
rst_fft_n      in   1     async     south       reset of the FFT domain alone, active low
test_mode      in   1     static    south       0 in func mode, 1 in shift mode
scan_en        in   1     static    south       0 in func mode, 1 in shift mode
scan_in        in   20    shift     south       scan chain inputs (section 2.4)
scan_out       out  20    shift     south 0     scan chain outputs, tied low in the RTL
fft_valid      in   1     clk_fft   south       beat valid
fft_ready      out  1     clk_fft   south 0     beat ready
fft_data       in   64    clk_fft   south       two subcarriers, or a configuration value
fft_tag        in   16    clk_fft   south       beat kind, channel, symbol number and beat index
clk_core_out   out  1               north       core clock, forwarded ungated from the bypass mux output
decN_valid     in   1     clk_core  north       decision valid
decN_ready     out  1     clk_core  north 0     decision ready
decN_data      in   16    clk_core  north       decision word (section 4.2)
decN_sym       in   2     clk_core  north       symbol number of the decision
decN_last      in   1     clk_core  north       last decision of the final pass of a symbol
llrN_valid     out  1     clk_core  north 0     output word valid, for one cycle, with no back-pressure
llrN_data      out  40    clk_core  north 0     output word (section 4.3)
============== ==== ===== ========= ===== ===== =====================================================

fft_ready, decN_ready and llrN_valid are low from the first instant of a reset
of their domain, with or without a clock (Specification, section 8.2, Resets).
llrN_data is reset synchronously and is 0 by the time the core reset ends. It
is meaningful only while llrN_valid is high.

clk_core_out runs at the core clock in func mode and at clk_ref in shift mode.
It is meaningful only while the PLL is locked. While the PLL is out of lock the
core is in reset, so decN_ready and llrN_valid stay low whatever clk_core_out
does.

2.2 Port timing
---------------

The clocks and their periods are those of Specification, section 8.1, Clocks.
The north ports are timed to clk_core_out at its pin, to which the north port
registers are balanced, and the FFT stream ports to clk_fft. The budgets below
apply in func mode. Every input is driven by a BUFx2_ASAP7_75t_R cell and every
output drives 10 fF.

=============================================== ================= =========== ============
Ports                                           Reference         Input delay Output delay
=============================================== ================= =========== ============
decN_valid, decN_data, decN_sym, decN_last      clk_core_out pin  390 ps
decN_ready, llrN_valid, llrN_data               clk_core_out pin              440 ps
fft_valid, fft_data, fft_tag                    clk_fft           1,220 ps
fft_ready                                       clk_fft                       440 ps
=============================================== ================= =========== ============

2.3 Resets
----------

rst_n and rst_fft_n are asserted asynchronously at any instant and released
through synchronizers. A release therefore takes effect only while the clock
of its domain runs, which is clk_ref for the PLL sequencer and clk_fft for the
FFT domain. Each must be held low for at least two cycles of that clock.

rst_n resets every domain and starts the PLL sequence of Specification,
section 8.2, Resets. The core reset ends only after a stable lock and at least
32 core cycles of reset with every root clock gate open. A loss of lock resets
the core domain alone, and its core reset ends by the same sequence once the
PLL has locked again. rst_fft_n resets the FFT domain alone. The effect of each
reset on traffic is given in section 7.6.

2.4 Scan
--------

In shift mode (test_mode and scan_en both 1) the bypass mux feeds clk_ref to
the core root and the root clock gates are held open. The twenty chains are
assigned to scan_in and scan_out as below, with the same bit on both ports. No
chain mixes clocks, and every chain shifts at 10 ns.

============== ===================================== ==========================
Bits           Chains                                Shift clock
============== ===================================== ==========================
4N+3 to 4N     chains 0 to 3 of the partition of N   clk_ref, through the mux
16, 17         top core chains                       clk_ref, through the mux
18             top FFT chain                         clk_fft
19             top reference chain                   clk_ref
============== ===================================== ==========================

3 FFT stream
============

3.1 Handshake
-------------

A beat is taken at a rising edge of clk_fft at which fft_valid and fft_ready
are both high. fft_ready comes from a register and never depends on fft_valid
in the same cycle, so the source may wait for fft_ready before it raises
fft_valid. Once fft_valid is high, the source must keep it high, with fft_data
and fft_tag unchanged, until the beat is taken. The source may offer a beat in
every cycle. fft_ready is low only during a reset and its release, and while
the input FIFO has no room. At the rated clocks a stream of sample beats never
fills it, so a beat can be taken in every cycle.

Every beat taken is delivered exactly once, in the order taken, except for the
beats lost to a reset (section 7.6). A beat's delay from the FFT port to its
partition is not fixed, as a packet's is, and is free. Beats of different channels and
configuration packets may be interleaved in any order. A beat of kind 2 or 3
is taken and discarded, and it counts in no channel's beat sequence.

3.2 Sample beats
----------------

A sample beat carries two adjacent subcarriers of one channel, with the fields
below.

=============== =========== ======================================================
Field           Bits        Meaning
=============== =========== ======================================================
kind            tag[15:14]  0
channel         tag[13:12]  channel 0 to 3 (bit 13 is the upstream port)
symbol          tag[11:10]  symbol number, counting modulo 4 per channel
beat            tag[9:0]    beat index b, carrying subcarriers 2b and 2b+1
I(2b)           data[15:0]  Q1.15
Q(2b)           data[31:16] Q1.15
I(2b+1)         data[47:32] Q1.15
Q(2b+1)         data[63:48] Q1.15
=============== =========== ======================================================

The source sends each symbol of a channel as 1,024 beats with indexes 0 to
1,023 in order, and gives every beat of a symbol the same symbol number. The
symbol numbers of a channel count up by one per symbol, modulo 4. The block
opens a buffer with the symbol number of beat 0, and a beat of another beat
index whose symbol number differs from that of the beat before it starts a
new symbol of the channel, received without its beat 0 (section 7.3).
A missing beat, a beat out of order or a symbol cut short is not refused. The
symbol is then marked bad or dropped as in section 7.3.

3.3 Configuration packets
-------------------------

A configuration packet writes one register with the fields below.

=============== =========== ======================================================
Field           Bits        Meaning
=============== =========== ======================================================
kind            tag[15:14]  1
channel         tag[13:12]  channel of a channel register
global          tag[11]     1 for the global register, 0 for a channel register
address         tag[10:8]   register address
value           data[15:0]  register value
=============== =========== ======================================================

Tag bits 7 to 0 and data bits 63 to 16 are ignored, and so is the channel field
when the global bit is 1. Packets are applied in the order taken. The delay
from the FFT port to the register is not fixed, because the packet crosses the
FIFO into the core domain.

4 Decision and output streams
=============================

4.1 Acceptance
--------------

Each channel has its own decision stream and output stream, timed to the core
clock. A decision is accepted at a rising edge at which decN_valid and
decN_ready are both high. decN_ready comes from a register and never depends
on decN_valid in the same cycle. decN_data, decN_sym and decN_last are sampled
only at acceptance, so the decoder may raise, change or withdraw a decision
freely until it is accepted.

decN_ready is high exactly when all of the following hold (Specification, section
6.2, Acceptance at the port):

* The channel's credit count is above zero.
* No decision of the channel was accepted at the previous edge.
* The channel's root clock gate is open and is not about to close.
* No early-last hold-off (section 7.5) and no table initialization (section
  7.2) is in progress.
* No skip hold-off is in progress. A decision accepted at edge a at a symbol
  start that does not follow its decN_last in order holds decN_ready low until
  its output word is loaded at edge a + 28, so the next decision is accepted at
  edge a + 30 at the earliest. Nothing sets it before the first decN_last
  accepted after a core reset but a symbol out of order after a decN_last,
  and ordered traffic never sets it (Specification, section 6.2).
* The core domain is out of reset.

The credit count is zero after a core reset. It rises by one when a symbol
buffer of the channel becomes full, good or bad, unless the partition frees it
at once, and when a decN_last releases no buffer as finished. It falls by one at each accepted decN_last
and at each debit, which the partition sends when it releases a buffer as
skipped (section 4.4). A decision is therefore accepted, at most one every
two cycles, only while its channel holds a full symbol that no decN_last has
consumed or a skip's debit is still on its way. A decision, once accepted, never waits. The count is signed and can be
below zero for a few cycles when a decN_last is accepted while a debit is on
its way.

4.2 Decision word
-----------------

A decision carries no subcarrier index, because every pass carries 2,048
decisions in subcarrier order. Its fields are given below.

=============== ================= ================================================================
Field           Port              Meaning
=============== ================= ================================================================
order           decN_data[15:12]  bits per QAM point q, 1 to 12, where 0 and 13 to 15 mean no decision
point           decN_data[11:0]   point index, of which bits q-1 to 0 are used
symbol          decN_sym          symbol number of the decision, as in the FFT tag
last            decN_last         last decision of the final pass of a symbol
=============== ================= ================================================================

A decision with no decision in its order field still takes its subcarrier and
gives an erasure.

4.3 Output word
---------------

Every accepted decision gives exactly one output word, and the words leave in
the order of acceptance. For a decision accepted at edge a, the word is loaded
into the output register at edge a + 28. llrN_valid is high in the cycle that
follows, and the decoder takes the word at edge a + 29. The latency is the same
for every channel and every word. llrN_valid is never high in two cycles in a
row, and the stream has no back-pressure. The word has the fields below.

=============== ============ =====================================================
Field           Bits         Meaning
=============== ============ =====================================================
sample I        [11:0]       cancelled, re-equalized sample, Q3.9
sample Q        [23:12]      Q3.9
scale I         [31:24]      LLR scale of the I axis, abs(H)^2 over the variance
                             of I given Q, unsigned, LSB = 4
scale Q         [39:32]      LLR scale of the Q axis, abs(H)^2 over the variance
                             of Q given I, unsigned, LSB = 4
=============== ============ =====================================================

The fields are computed as in Specification, section 3.3, One subcarrier, at
the precision of Specification, section 1.2, Precision. The word is an
erasure, all zeros, when the decision is invalid under the pairing of
Specification, section 6.3, Decisions in the partition, when its order field
holds no decision, or when the estimate as read is zero (U = 0).

4.4 Decoder obligations
-----------------------

The decoder must keep to the rules below.

* It presents the symbols of a channel in the order of the FFT stream and
  skips none that the block received.
* Every decision of a symbol, in every pass, carries on decN_sym the symbol
  number that the FFT tag gave that symbol.
* Every pass carries 2,048 decisions, for subcarriers 0 to 2,047 in order. A
  symbol has up to four passes, which follow each other with no marker.
* decN_last is high on exactly one decision of a symbol, the decision for
  subcarrier 2,047 of its final pass. That decision is processed like any
  other.
* It takes every output word at the edge after llrN_valid rises.

A decN_last off subcarrier 2,047 is handled as in section 7.5.

A decoder that skips a symbol breaks this contract, as one does whose own
input lost that symbol. The partition follows the symbols of the stream and
the decoder's steps from one decision to the next, so it tells a decoder that
skips from one that lags (Specification, section 6.3, Decisions in the
partition). A decision that has passed the head releases it as skipped and is
erased, and the partition sends a debit that takes the head's credit off the
port's count. At a symbol boundary the port's skip hold-off (section 4.1)
keeps the next decision waiting until that debit has arrived. The outcomes in
step are listed below.

=================================== =================================================================
Skip                                Decisions lost
=================================== =================================================================
at a symbol boundary, next full     the first decision of the next symbol
at a symbol boundary, next filling  the first decision of the next symbol
within a symbol                     the rest of the skipped symbol and all of the next one
two symbols in a row, at a boundary the first decision of the symbol after them
=================================== =================================================================

After a core reset the decisions up to the decoder's first decN_last are
erased. The one decision after a core reset that first finds a full buffer is
taken to lag that buffer's symbol by 0 to 3 symbols, because 2-bit symbol
numbers cannot tell a lag of three from a skip there. A decoder that has
skipped the first symbol held after a core reset before that decision, or
that lags it by four or more, is paired with the samples of a symbol four
apart until the next core reset.


5 Registers
===========

The registers are written by configuration packets (section 3.3) and cannot be
read. Addresses and bits that are not listed are ignored. rst_n and a loss of
lock return every register to its reset value, and rst_fft_n leaves them
unchanged.

5.1 Channel registers
---------------------

Each channel has the registers below, addressed with the global bit at 0.

==== ======== ====== ======= ======== ==============================================
Addr Register Bits   Field   Reset    Meaning
==== ======== ====== ======= ======== ==============================================
0    CTRL     0      init    0        a write of 1 starts table initialization
1    STEPS    3:0    Sm      3        step shift of the residual mean, 0 to 15
1    STEPS    7:4    Sh      4        step shift of the channel estimate, 0 to 15
1    STEPS    11:8   Sc      5        step shift of the covariance, 0 to 15
2    HINIT    15:0   HINIT   0x4000   initial HI, Q2.14
3    CINIT    15:0   CINIT   0x0100   initial cII and cQQ, Q1.15
==== ======== ====== ======= ======== ==============================================

CTRL.init is a command and holds nothing. A write of CTRL with bit 0 at 0 has
no effect. The step shifts enter the updates of Specification, section 3.3,
One subcarrier. A write of STEPS takes effect between two decisions of the
channel, so every decision uses one whole STEPS value.

HINIT and CINIT seed the estimate and the covariance at a table
initialization (Specification, section 5.3, Table initialization). An
initialization uses the values that the two registers hold when its CTRL.init
write arrives, and a later write takes effect at the next initialization. The
initialization that follows a reset uses the reset values. CINIT is expected
to be positive (bit 15 at 0), because it seeds a covariance that is never
negative.

5.2 Global register
-------------------

The top has the one global register below, addressed with the global bit at 1.

==== ======== ====== ======= ======== ==============================================
Addr Register Bits   Field   Reset    Meaning
==== ======== ====== ======= ======== ==============================================
0    GATE     3:0    open    0        bit N holds the root clock gate of channel N open
==== ======== ====== ======= ======== ==============================================

GATE changes power and not function. No result, latency or port behaves
differently with any value of it.

6 Partition yice_chan
=====================

6.1 Ports
---------

The partition is clocked by the gated core clock on clk and reset by rst_n,
which is synchronous and active low. Every input is registered at its boundary
and every output comes straight from a register. The ports are listed below in
the order of the module header.

============== ==== ===== =============================================================
Port           Dir  Width Function
============== ==== ===== =============================================================
clk            in   1     gated clk_core, and clk_ref through the bypass mux in shift mode
rst_n          in   1     synchronous reset, active low
smp_valid      in   1     sample beat of this channel
smp_data       in   64    two subcarriers, as fft_data
smp_index      in   10    beat index, as fft_tag[9:0]
smp_sym        in   2     symbol number, as fft_tag[11:10]
dec_valid      in   1     accepted decision
dec_data       in   16    decision word, as decN_data
dec_sym        in   2     symbol number, as decN_sym
dec_last       in   1     as decN_last
llr_valid      out  1     output word valid
llr_data       out  40    output word, as llrN_data
cfg_valid      in   1     channel register write
cfg_addr       in   3     register address (CTRL, STEPS, HINIT, CINIT)
cfg_data       in   16    register value
credit         out  1     one pulse per symbol credit
debit          out  1     one pulse per buffer released as skipped (release 1.1)
busy           out  1     the partition holds work and needs its clock
scan_en        in   1     scan shift enable
scan_in        in   4     scan chain inputs
scan_out       out  4     scan chain outputs, tied low in the RTL
============== ==== ===== =============================================================

6.2 Timing
----------

All timing below counts edges of clk at the partition's input and output
registers. Inputs are captured at every edge at which rst_n is high, including
the first edge after the reset. Every output is 0 from the first edge at which
rst_n is low, and llr_data is meaningful only while llr_valid is high.

A beat with smp_valid high is handled by the buffer rules of Specification,
section 6.1, Symbol buffers, which section 7.3 summarizes. A write with
cfg_valid high writes register cfg_addr with cfg_data under the rules of
section 5.1, and addresses 4 to 7 are ignored.

A decision captured at edge a loads its word into the output register at edge
a + 22, with llr_valid high for that one cycle. Decisions are paired with the
head buffer as in Specification, section 6.3, Decisions in the partition.

credit is high for one cycle per credit, which is due when a buffer becomes
full, good or bad, unless the partition frees it at once, and when a dec_last
releases no buffer as finished. debit is high for one cycle per skip, in the
cycle after the skipping decision's edge, and in the cycle after that for the
second buffer when one decision skips both.
Two credits due in the same cycle are sent in consecutive cycles. The credit of
a full buffer is sent only after the last beat of that buffer has been written,
so every decision that it admits reads the whole symbol.

busy is high while the partition holds a full or filling buffer, a decision in
its pipeline, a pending write-back or an initialization (Specification,
section 9, Clock gating and idle). After a reset the partition initializes its
tables from the first edge at which rst_n is high. After a CTRL.init write
captured at edge c, it completes the decisions captured up to edge c with the
old tables, takes a copy of HINIT and CINIT, initializes for 256 cycles once
its pipeline and write-backs are done, restarts its prefetch, and is ready for
a decision at edge c + 261 when no decision was captured after edge c - 31.
A CTRL.init write captured during that time restarts the sequence from its
own edge.

6.3 Obligations of the top
--------------------------

The partition relies on the top for the rules below.

* rst_n is held low for at least 32 cycles with clk running.
* clk runs whenever an input is valid, while busy is high and for 64 cycles
  after it falls.
* Only the beats of this channel reach smp_valid, in the order taken at the
  FFT port, and at most one a cycle.
* dec_valid is never high at two edges in a row, and a decision arrives only
  while the port's credit count for the channel is above zero.
* Every credit and debit pulse reaches the port's count, two stations up the
  spine, each counted once.
* After a dec_last on a subcarrier other than 2,047, captured at edge e, no
  decision arrives before edge e + 33.
* After a CTRL.init write captured at edge c, no decision arrives from edge
  c - 30 to edge c + 260. The top stops acceptance at the port before it
  sends the write and resumes it 320 cycles after the stop.

7 Requests that meet
====================

This section gives the outcome wherever two requests meet on one address or
resource, or states that their order is free. The four channels share only the
FFT stream, and the FIFO never waits for a partition, so a channel never
delays another.

7.1 Configuration against traffic
---------------------------------

Against the decisions on the north port the order of a configuration packet is
free, because its crossing of the FIFO has no fixed delay. The outcome on the
same channel is as follows.

* A write of STEPS takes effect between two decisions, and which decision is
  the first to use the new value is free. A test that checks results writes
  STEPS only while its channel has no decision in flight.
* A write of CTRL.init meets a pass as in section 7.2.
* A write of HINIT or CINIT changes no result until the next CTRL.init write,
  and does not affect an initialization in progress.
* A write of GATE never changes a result. With its bit cleared, the gate of a
  busy channel stays open.
* A write to a channel whose root clock gate is closed opens the gate and is
  applied. No write is lost outside a reset.
* A write never touches the symbol buffers, the credits or the subcarrier
  count.

7.2 Table initialization against a pass
---------------------------------------

A write of CTRL.init stops acceptance on its channel, waits 32 cycles for the
pipeline to drain, initializes the tables in 256 cycles and lets acceptance
resume 320 cycles after the stop (Specification, section 7.3, Writes against
traffic). When the stop falls at edge s, no decision of the channel is accepted
at edges s to s + 319.

Every decision accepted before the stop uses the old tables and gives its word
as usual, and its updates are then overwritten. Every decision accepted after
the stop uses the initialized tables. Which decision is the last before the
stop is free. The subcarrier count, the symbol buffers and the credits are
kept, so the pass resumes at its next subcarrier, and sample beats go on
filling the buffers throughout.

A second write of CTRL.init before acceptance has resumed restarts the
sequence with the HINIT and CINIT held at the second write, and acceptance
resumes 320 cycles after the second stop. The
initialization that follows a reset meets no pass, because no credit exists
before a whole symbol has arrived.

7.3 Sample beats against full buffers
-------------------------------------

Each channel has two symbol buffers, each empty, filling or full. A full
buffer is never written, so a pass always reads a complete symbol while the
other buffer fills on its own SRAMs. The cases in which a beat meets a buffer
that is not empty are given below (Specification, section 6.1, Symbol
buffers).

====================================== ================================================================
Case                                   Outcome
====================================== ================================================================
beat 0, one filling and one empty      the filling buffer is closed as full and bad with one credit,
                                       then beat 0 opens an empty buffer if one is left
beat 0, both buffers full              the whole symbol is dropped, its beats are ignored until the
                                       next beat 0, and both full buffers are kept
beat 0, one full and one filling       the filling buffer is closed as bad with one credit, and the
                                       new symbol is dropped
beat out of sequence, buffer filling   written at its own index, and the symbol is marked bad
beat of another symbol number, buffer  the filling buffer is closed as full and bad with one credit,
filling                                and the beat is not written
beat 1,023, buffer filling             the buffer is closed as full, good unless marked bad, with one credit
other beat, no buffer filling          ignored
====================================== ================================================================

A dropped symbol stalls neither the FIFO, nor another channel, nor a
configuration packet. It gives no credit, so the decoder's decisions for it
wait until a later symbol fills a buffer, and are then erased against that
newer head. Every decision paired with a bad buffer is an erasure and leaves
the tables unchanged, and the decN_last of that symbol releases the buffer.
Dropped and bad symbols are seen at the ports only through their erasures.

7.4 Decisions that wait
-----------------------

A decision that cannot be accepted waits with decN_ready low, and is neither
lost nor erased by the wait.

* A decision offered while its channel has no credit is accepted once a buffer
  of the channel becomes full.
* A decision offered in the cycle after an acceptance is accepted one cycle
  later at the earliest.
* A decision offered while the channel's root clock gate is closed, or about
  to close, wakes the gate through its decN_valid and is accepted once the
  gate is open. The gate closes only after every accepted decision has left
  the pipeline, so no accepted decision is lost to it.
* A decision offered during a table initialization or an early-last hold-off
  is accepted when it ends (sections 7.2 and 7.5).

7.5 Early decN_last
-------------------

The port and the partition count the subcarrier of each decision from 0,
wrapping from 2,047 to 0, and restart at 0 after every decN_last. A decN_last
on any other subcarrier is a framing error, with the outcome below.

* The decision itself is processed and gives its word like any other.
* It is paired as any decN_last, so it releases its buffer, keeps the head
  or skips, and returns a credit, as in Specification, section 6.3, Decisions
  in the partition.
* The table word of its subcarrier is written back with its unprocessed
  entries unchanged, and the entries of the later subcarriers keep their
  values.
* For an early decN_last accepted at edge a, no decision of the channel is
  accepted at edges a + 1 to a + 32.
* The next decision is taken as subcarrier 0.

A decN_last on subcarrier 2,047 of a pass that was not meant to be the final
one ends the symbol all the same. The later passes of that symbol are then
erased against the next, newer head.

7.6 Resets in mid-traffic
-------------------------

A reset may be asserted at any instant. The outcome of each reset alone is
given below.

============================== ====================== ====================== ======================
Item                           rst_n                  loss of lock           rst_fft_n
============================== ====================== ====================== ======================
fft_ready                      low at once            low once synchronized  low at once
beats not yet delivered        lost                   lost                   lost
decN_ready, llrN_valid         low at once            low at once            unchanged
decisions in flight            lost                   lost                   unchanged
registers                      reset values           reset values           unchanged
symbol buffers and credits     emptied, zero          emptied, zero          kept
tables                         initialized after      initialized after      unchanged
============================== ====================== ====================== ======================

Beats not yet delivered are those in the FFT port registers and the input
FIFO. A core reset clears both FIFO pointers and holds them at zero until
both sides are out of reset, so after a loss of lock the beats taken before
fft_ready falls are lost too. rst_fft_n stops the write pointer at once and
reaches the read side through a two-stage synchronizer on the core clock.
Until then the read side delivers only whole beats that had already crossed,
and from then on it drops its head and moves its read pointer up to the write
pointer, so the FIFO is empty when both sides run again. No beat is delivered
twice, and none is mixed with another. A decision in flight is one
accepted before the reset whose word had not been taken, and its word never
appears. A configuration packet that is lost leaves its register unchanged and
must be sent again.

After rst_fft_n the symbol that was filling has a gap. It is marked bad when
the next beat of its channel arrives out of sequence, and closed at beat 1,023,
at the next beat 0 or at the first beat of another symbol number. It gives its credit, and its decisions are erasures that
leave the tables unchanged. A symbol whose beat 0 was lost is not received,
and its decisions are erased against the next, newer head.

After a core reset (rst_n or a loss of lock) the registers hold their reset
values and must be written again, and the tables are initialized with the
reset values of HINIT and CINIT. Both buffers are empty, and the beats of a
symbol whose beat 0 came before the reset ended are ignored. A decoder that
was within a symbol goes on with it. Its decisions are accepted once a later
symbol is full, and every decision up to its first decN_last is erased. Its
decN_last keeps a newer head and returns its credit, or releases its own
symbol's buffer. Unless the decoder resumed at subcarrier 0, that decN_last
is also an early decN_last (section 7.5). The symbols that the decoder
presents after it are paired as usual, skips included, while the decoder's
decision that first finds a full buffer after the reset belongs to that
buffer's symbol or to one of the three before it. A loss of lock without a
stall gives a lag of at most three: with the decoder on symbol h and h + 1
full, h + 2 is dropped at beat 0, the lock is lost during h + 2, and the first
symbol held after it is h + 3.

7.7 First access after a reset
------------------------------

A port refuses a transfer in the first cycle after its reset ends, and the
transfer waits. The outcomes are as follows.

* A beat offered in the first clk_fft cycle after rst_fft_n or rst_n rises is
  not taken, because fft_ready stays low until the release has passed the
  reset synchronizers and both FIFO sides are out of reset. The beat is taken
  when fft_ready rises and is delivered once.
* A decision offered in the first cycle after a core reset ends is not
  accepted, because the credit count is zero and the tables are being
  initialized. It is accepted once a buffer of its channel is full.
* llrN_valid stays low until the word of the first decision accepted after
  the reset.
* A configuration packet offered right after a reset waits for fft_ready like
  any beat. After a core reset it may arrive during the table initialization,
  which uses the reset values of HINIT and CINIT. A test that needs other seed
  values writes them and then CTRL.init.
* At the partition, an input captured at the first edge at which rst_n is high
  is taken.
