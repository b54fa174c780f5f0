=====================================
Yamuna-ICE design review
=====================================

1 Review
========

Before any design work the plan was reviewed by reviewers who had no part in
it and who read only the requirements and the plan. They worked concrete cases
through it, reported only the faults that they could show with a failing case
(R1 to R10, then C1 to C5 in a second review of the same kind), and the plan
was fixed after each review.

The reviewers also recomputed and found sound the rates and the pass budget,
the SRAM capacities and slot loads, the read-after-write distance between
passes, the FIFO depth, the widths, the outline, the spine routing past the
PLL, the pin counts per edge, the SRAM read timing and the IR-drop split.

2 Findings
==========

Each finding is listed below with its fix as now specified, the test or run
that covers it and the status of that test. Section numbers refer to the
specification (Yamuna-ICE channel re-estimator). Bench runs are named by their
plusarg, and sign-off items by the figure that the sign-off command reports.

==== ======================================== ======== ============================================ ================================ ============
Id   Failing case                             Severity Fix                                          Covered by                       Status
==== ======================================== ======== ============================================ ================================ ============
R1   The decision and output streams are      high     Port clk_core_out, forwarded ungated after   Slack items of the north ports   not run yet
     timed to clk_core, which exists only              the bypass mux. The north budgets count from in func at SS and FF.
     inside the block, so the 390 ps and 440           its pin, and the north port registers are    +test=sustained clocks its
     ps budgets have no edge to count from.            balanced to it (section 8.1).                decoder from clk_core_out.
R2   With decN_valid held high, the port      high     At most one decision is accepted every two   +test=sustained, asserting one   not run yet
     register and two elastic stations queue           cycles, and only with a credit. Stations are latency on every word and
     up to six decisions, so the latency               plain registers, and an accepted decision    printing latency_cycles.
     drifts to 28 to 32 cycles.                        never waits, so the latency is 26 cycles
                                                       (sections 4 and 6.2).
R3   With a 100-cycle decoder turnaround, a   high     A full buffer is a symbol credit, and no     +test=early_credit, checked      not run yet
     pass of the next symbol reads about 54            decision is accepted without one (sections   against the model.
     subcarriers (530 with bursty traffic)             6.1 and 6.2).
     before their beats are written.
R4   With 13 beats written and 10 read, a     high     A reset of either FIFO side is synchronized  +test=lock_drop and              not run yet
     core reset alone sets the read pointer            into the other, both pointers stay at zero   +test=rst_fft with beats queued,
     to 0, so ten beats are delivered twice.           until both sides are out of reset, and       and a scoreboard that sees no
                                                       fft_ready stays low until then (section      beat twice.
                                                       8.2).
R5   While the PLL is out of lock the core    high     The core clock opens with the reset still    Four-state reset simulation from not run yet
     clock is stopped, so synchronous resets           asserted, and every root gate is held open   power-up with lock delayed.
     cannot act. decN_ready and llrN_valid             for at least 32 cycles of reset. decN_ready, +test=lock_drop with one channel
     keep their power-up values, and a gated           llrN_valid and fft_ready are gated by the    gated and a decision in the
     partition keeps its old state.                    asynchronous reset (section 8.2).            first cycle after the reset.
R6   A lock drop after 1,000 decisions of a   high     decN_last always sets the next subcarrier to +test=lock_drop in mid-pass and  not run yet
     pass restarts the subcarrier count, so            0, and a decN_last off subcarrier 2,047 is a +test=short_pass with a
     every later decision lands on the wrong           framing error that releases its buffer. The  2,047-decision pass, each
     subcarrier.                                       decisions of the interrupted symbol are      followed by a symbol checked
                                                       erased by the pairing of C1 (sections 6.2    against the model.
                                                       and 6.3).
R7   An initialization clears an estimate     high     Initialization starts only after acceptance  +test=table_init, followed by a  not run yet
     word that a pass holds between prefetch           has stopped and the pipeline has drained,    symbol checked against the
     and write-back, and the full-word                 and it discards every prefetched word        model.
     write-back restores the old value.                (sections 5.3 and 7.3).
R8   The PLL pins lie under the top's         high     The PLL view obstructs its body and leaves   Routing opens of the top in      not run yet
     blockages on M1 to M7, the top's only             its pins open, and the top's blockages stop  sign-off, and the floorplan
     signal layers, so clk_out, ref_clk and            1 um short of the pins. The floorplan check  check.
     lock cannot be routed.                            allows only pin stubs inside the PLL
                                                       outline.
R9   The register that samples decN_valid for medium   Every north port register sits on one        port_skew_ns of the top at SS    not run yet
     wake-up sat ungated beside the PLL, and           ungated leaf at the north edge with local    and FF.
     the port registers behind the root gates          enable gates, balanced to clk_core_out, and
     at the north edge. Such branches have             sends a registered wake request to the root
     shown 133 to 330 ps of skew, against              gates (sections 8.1 and 9).
     48.8 ps allowed.
R10  PREC set from synthesis alone misses the medium   The SRAM clock pins hang on the register     Run record in runs/ of the first not run yet
     hold buffers of 48 SRAMs, two to five             tree after clock tree synthesis. PREC is set partition run through clock tree
     for each input, or 3,300 to 8,300 cells           from the sign-off size count, buffers aside, and hold repair, with
     a partition.                                      and the placed count is reported beside it.  placed_cells and the hold buffer
                                                                                                    count.
C1   After a core reset the decoder can       high     The symbol number travels in fft_tag[11:10]  +test=rst_core and               not run yet
     resume on an older symbol than the one            and on the new port decN_sym, and every      +test=lock_drop.
     the block holds. With no symbol                   decision is paired with the head buffer by
     identifier its decisions are paired with          the table of section 6.3.
     the samples of a later symbol for good.
C2   A decision accepted while the channel's  high     decN_ready requires the gate open and not    +test=gate_closed and            not run yet
     root clock gate was closed was lost in            about to close, and the gate closes only     +test=idle.
     the stations behind the gate.                     after the pipeline has drained. The port
                                                       accepts only with a credit, and the full
                                                       buffer behind it keeps busy high (sections
                                                       6.2 and 9).
C3   An FFT-domain reset left a hole in a     high     The beat index is checked for continuity.    +test=rst_fft.                   not run yet
     symbol, which was filled with old                 The symbol is marked bad, closed at beat
     samples or never completed.                       1,023 or at the next beat 0, and its credit
                                                       is sent. Its decisions are erasures with no
                                                       table update (sections 6.1 and 6.3).
C4   After an early decN_last the next        high     The port counts subcarriers and holds        +test=early_last.                not run yet
     decision needed a table word and a gain           decN_ready low for 32 cycles after an early
     that were not ready.                              decN_last. The partial word is written back
                                                       with its unprocessed entries unchanged
                                                       (sections 5.2 and 6.2).
C5   One channel with both buffers full       high     A symbol that finds no empty buffer at its   +test=both_full.                 not run yet
     stalled the FIFO, and with it the other           beat 0 is dropped whole, without stalling
     channels and every configuration packet.          the FIFO, and its decisions are erased by
                                                       the pairing rule (sections 6.1 and 6.3).
==== ======================================== ======== ============================================ ================================ ============

Findings of later reviews, including the review of any change to the
architecture, are added to this table as new rows.
