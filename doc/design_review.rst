=====================================
Yamuna-ICE design review
=====================================

1 Review
========

Before any design work the plan was reviewed by reviewers who had no part in
it and who read only the requirements and the plan. They worked concrete cases
through it, reported only the faults that they could show with a failing case
(R1 to R10, then C1 to C5 in a second review of the same kind), and the plan
was fixed after each review. Rows L1 to L6 are faults found later by the
bench, by the sign-off command or by reasoning about the design.

The reviewers also recomputed and found sound the rates and the pass budget,
the SRAM capacities and slot loads, the read-after-write distance between
passes, the FIFO depth, the widths, the outline, the spine routing past the
PLL, the pin counts per edge, the SRAM read timing and the IR-drop split.

2 Findings
==========

Each finding is listed below with its fix as now specified, the test or run
that covers it and the status of that test. Section numbers refer to the
specification. Bench runs are named by their plusarg, and sign-off items by
the figure that the sign-off command reports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The decision and output streams were timed to clk_core, which exists only inside the block, so the 390 ps and 440 ps budgets had no edge to count from.
     - high
     - Port clk_core_out, forwarded ungated after the bypass mux. The north budgets count from its pin, and the north port registers are balanced to it (sections 4 and 8.1).
     - Slack of the north ports in func at SS and FF; +test=workload clocks its decoder from clk_core_out.
     - pass: north port slack at SS and FF in run 11, and +test=workload
   * - R2
     - With decN_valid held high, the port register and two elastic stations queued up to six decisions, so the latency drifted to 28 to 32 cycles.
     - high
     - At most one decision is accepted every two cycles, and only with a credit. Stations are plain registers and an accepted decision never waits, so the latency is 28 cycles (sections 4 and 6.2).
     - +test=workload, asserting latency 28 on every word and printing latency_cycles.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - R3
     - With a 100-cycle decoder turnaround, a pass of the next symbol read about 54 subcarriers (530 with bursty traffic) before their beats were written.
     - high
     - A full buffer is a symbol credit, and no decision is accepted without one (sections 6.1 and 6.2).
     - +test=workload offers the next symbol before its last beat; every run checks that nothing is accepted without a credit.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - R4
     - With 13 beats written and 10 read, a core reset alone set the read pointer to 0, so ten beats were delivered twice.
     - high
     - A reset of either FIFO side is synchronized into the other, for its assertion too from release 1.5. A core reset holds both pointers at zero until both sides are out of reset, an FFT reset empties the FIFO by moving the read pointer up to the stopped write pointer, and fft_ready stays low until both sides run (section 8.2).
     - +test=lock_loss and +test=reset_fft with beats queued, and a scoreboard that sees no beat twice.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - R5
     - While the PLL was out of lock the core clock was stopped, so synchronous resets could not act, decN_ready and llrN_valid kept their power-up values, and a gated partition kept its old state.
     - high
     - The core clock opens with the reset still asserted, and every root gate is held open for at least 32 cycles of reset. decN_ready, llrN_valid and fft_ready are gated by the asynchronous reset (section 8.2).
     - Four-state reset simulation (make check-reset); +test=lock_loss with one channel gated and a decision in the first cycle after the reset.
     - pass: make check-reset (run 13) and +test=lock_loss
   * - R6
     - A lock drop after 1,000 decisions of a pass restarted the subcarrier count, so every later decision landed on the wrong subcarrier.
     - high
     - decN_last always sets the next subcarrier to 0, and a decN_last off subcarrier 2,047 is a framing error that releases its buffer. The decisions of the interrupted symbol are erased by the pairing of C1 (sections 6.2 and 6.3).
     - +test=lock_loss in mid-pass and +test=early_last with a 2,047-decision pass, each followed by a symbol checked against the model.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - R7
     - An initialization cleared an estimate word that a pass held between prefetch and write-back, and the full-word write-back restored the old value.
     - high
     - Initialization starts only after acceptance has stopped and the pipeline has drained, and it discards every prefetched word (sections 5.3 and 7.3).
     - +test=init, followed by a symbol checked against the model.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - R8
     - The PLL pins lay under the top's blockages on M1 to M7, the top's only signal layers, so clk_out, ref_clk and lock could not be routed.
     - high
     - The PLL view obstructs its body and leaves its pins open, and the top's blockages stop 1 um short of the pins. The floorplan check allows only pin stubs inside the PLL outline (section 10).
     - Routing opens of the top in sign-off; make check-floorplan-top.
     - pass: routing of run 11 and make check-floorplan-top
   * - R9
     - The register that sampled decN_valid for wake-up sat ungated beside the PLL, and the port registers behind the root gates at the north edge. Such branches have shown 133 to 330 ps of skew, against 48.8 ps allowed.
     - medium
     - Every north port register sits on one ungated leaf at the north edge with local enable gates, balanced to clk_core_out, and sends a registered wake request to the root gates (sections 8.1 and 9).
     - port_skew_ns of the top at SS and FF.
     - pass: port_skew_ns 21 ps against 48.8 (run 11)
   * - R10
     - PREC set from synthesis alone missed the hold buffers of 48 SRAMs, two to five for each input, or 3,300 to 8,300 cells a partition.
     - medium
     - The SRAM clock pins hang on the register tree after clock tree synthesis. PREC is set from the sign-off size count, buffers aside, and the placed count is reported beside it (section 1.2).
     - Run records R01 and R03, with placed_cells and the hold buffer count.
     - done: 2,460 hold buffers and 33,829 placed cells against 27,964 at synthesis (run 10)
   * - C1
     - After a core reset the decoder could resume on an older symbol than the one the block holds. With no symbol identifier its decisions were paired with the samples of a later symbol for good.
     - high
     - The symbol number travels in fft_tag[11:10] and on the new port decN_sym, and every decision is paired with the head buffer by the table of section 6.3.
     - +test=reset_core (lags of one to three symbols) and +test=lock_loss.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - C2
     - A decision accepted while the channel's root clock gate was closed was lost in the stations behind the gate.
     - high
     - decN_ready requires the gate open and not about to close, and the gate closes only after the pipeline has drained. The port accepts only with a credit, and the full buffer behind it keeps busy high (sections 6.2 and 9).
     - +test=gate and +test=idle.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - C3
     - An FFT-domain reset left a hole in a symbol, which was filled with old samples or never completed.
     - high
     - The beat index is checked for continuity. The symbol is marked bad, closed at beat 1,023 or at the next beat 0, and its credit is sent. Its decisions are erasures with no table update (sections 6.1 and 6.3).
     - +test=reset_fft and +test=gate (a missing beat).
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - C4
     - After an early decN_last the next decision needed a table word and a gain that were not ready.
     - high
     - The port counts subcarriers and holds decN_ready low for 32 cycles after an early decN_last. The partial word is written back with its unprocessed entries unchanged (sections 5.2 and 6.2).
     - +test=early_last.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - C5
     - One channel with both buffers full stalled the FIFO, and with it the other channels and every configuration packet.
     - high
     - A symbol that finds no empty buffer at its beat 0 is dropped whole, without stalling the FIFO, and its decisions are erased by the pairing rule (sections 6.1 and 6.3).
     - +test=drop.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - L1
     - A decoder three symbols behind the head, as after a long core reset, would have been taken as one symbol ahead, and the head released at each of its decN_last, so every later symbol was erased.
     - high
     - A head one, two or three symbols newer than the decision is kept and its credit returned (section 6.3).
     - +test=reset_core with lags of one to three symbols.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - L2
     - Acceptance resumed 320 cycles after a CTRL.init stop while the partition still waited its own 32 cycles, so seven decisions met tables and gains that were not ready.
     - high
     - The partition starts the sweep once its pipeline is empty, since the top has already drained it (section 7.3).
     - +test=init, which failed before the fix.
     - pass in the bench and gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - L3
     - Three reset synchronizers took their reset from other flip-flops, so from some power-up states fft_ready rose before the core reset had acted, and decN_ready could be high during rst_n.
     - high
     - A synchronizer on clk_core, reset by rst_n alone, holds the north ports and the FIFO write side until the core clock has run (section 8.2). Record R05.
     - Gate-level runs of sign-off from random starts; the bench at seeds 1 to 100.
     - pass in the gate-level runs of release 1.5, runs 75 and 76 (of release 1.0, runs 10 and 11)
   * - L4
     - The core reset registers in the clock control have no reset. From a random start they may release the core reset for one cycle at the first core edge.
     - low
     - Each copy is the second stage of a reset synchronizer that the core request clears asynchronously, so no power-up state releases the core reset early (section 8.2, commits 4aa837f and 55966df). Record R07.
     - The reset check from 100 random starts of the RTL and 3 of the placed netlist, reading the copies at every core edge. All 100 RTL starts failed on the old RTL.
     - closed, pass in runs 21 and 24
   * - L5
     - A decoder that skips a symbol that the block received, as one does whose own input lost it, has every later decision erased, both buffers stay full, and its symbol s + 4 is paired with the samples of s.
     - high
     - Release 1.1 released a head one symbol older than the decision as skipped. From release 1.5 the partition follows the stream and the decoder with 12-bit counts, and a decision that has passed a full buffer skips it (section 6.3, rows E1 to E5 and D1 to D6).
     - +test=skip_full, skip_fill, skip_mid, skip_twice and skip_reset, each failing on release 1.0 (record R15), and the pairing check's sample and credit checks in every run.
     - closed by release 1.1, pass in run 34
   * - L6
     - The cross term cIQ of the covariance is updated and stored but reaches no output, so a fault in its path cannot be seen at the ports, and mutants there survive.
     - low
     - The LLR scales use the inverse of the whole updated covariance, with a diagonal fallback where its determinant is not positive (section 3.3, commit 4aa837f). Record R07.
     - +test=correlated, which needs 2,048 words a channel whose scales differ from the diagonal form. Faults planted in the cross term failed it and the workload run.
     - closed, pass in runs 17, 18, 21 and 24

Findings of later reviews, including the review of any change to the
architecture, are added to this table as new rows.

3 Review of release 1.1
=======================

The plan of release 1.1 was reviewed as the plan was, against the 1.0
specification, interface, RTL, Makefile and sign-off configurations. Rows E1
to E5 are its findings, all taken into the plan. Rows L7 and L8 were found
later by the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - s full (count 1), s + 1 filling. The decoder skips s and its first decision of s + 1 releases s, but the port still counts 1 with no full buffer, accepts decisions of s + 1 early, and when s + 1 is full the decoder is on s + 2, so every later symbol is lost.
     - critical
     - Each partition sends a debit for every buffer released as skipped, carried up the spine beside credit, and the port counts it down (sections 6.2 and 6.3).
     - The pairing check's credit equation at every cycle of every run; +test=skip_fill and +test=skip_full.
     - closed, pass in run 34
   * - E2
     - Decoder on h, h + 1 full, h + 2 dropped at beat 0, lock lost during h + 2: the first symbol held after the relock is h + 3, a lag of three. Taking d = 3 as a skip releases h + 3 and later pairs h with h + 4.
     - high
     - The decision that sets the decoder count after a core reset takes the decoder to lag the first symbol held by 0 to 3 symbols, and the lag bound is three (section 6.3).
     - +test=lag_three and +test=skip_reset.
     - closed, pass in run 34
   * - E3
     - The decoder on s at subcarrier 1,000 starts s + 1 at its own subcarrier 0 without a decN_last. Releasing s at the first d = 3 pairs the rest of s + 1 at subcarriers offset by 1,001.
     - high
     - The decisions after a change of symbol number without a decN_last are out of line and erased until the next decN_last (section 6.3, release 1.5; in 1.1 to 1.4 d = 3 acted only at a symbol start or a decN_last). The pairing check compares the symbol and the subcarrier of every paired word.
     - +test=skip_mid and the pairing check.
     - closed, pass in run 34
   * - E4
     - The top's floorplan stamp depends on the partition's LEF and Liberty, so new partition views rerun the whole top flow, and its layout is no longer the 1.0 start.
     - high
     - Release 1.1 is built in its own targets and folder from the 1.0 final layouts, with sign-off configurations of its own that name the 1.1 views and RTL (section 12).
     - [frozen] at both levels in the 1.1 sign-off.
     - closed, pass in run 34
   * - E5
     - An edits file picked up by the 1.0 ECO stage's wildcard would change every 1.0 build. The 1.0 layout has filler on every free site, and the GDS carries a time stamp, so a checksum of it cannot show the 1.0 rebuild equal.
     - medium
     - The 1.1 edits stand in eco/, outside the 1.0 stage's pattern. The ECO removes the filler and inserts it again. The 1.0 rebuild is compared with run 24 by the checksums of its DEF, netlist and SPEF and by the size of its GDS.
     - make release-1v0 in run 34, and [frozen] in the 1.1 sign-off.
     - closed, pass in run 34
   * - L7
     - A decoder that skips a symbol in the recovery after a core reset, before the partition is in step, is taken as three symbols behind. Its decisions are erased until its symbol number comes round, four symbols on, and are then paired with the samples of the symbol four before, also once the partition is in step, until the next core reset.
     - medium
     - Release 1.5 follows the stream and the decoder with 12-bit counts, so a skip after the decoder's first decision that finds a full buffer is seen as a skip (section 6.3). At that one decision a skip of the first symbol held still looks like a lag of three (row D3).
     - +test=skip_unseen and +test=skip_late, which fail on 1.4, and the pairing check.
     - closed by release 1.5 (runs 75 and 76), but for the case of row D3
   * - L8
     - The plan asked that a boundary skip lose at most the first decision of the next symbol. With the next buffer still filling, the three decisions accepted before the debit reaches the port are lost too, and a skip within a symbol loses the first four decisions of s + 2.
     - low
     - None in releases 1.1 to 1.3, whose losses are specified. Release 1.4 adds the port's skip hold-off (sections 6.2 and 15) as a metal-only ECO of the top on the 1.3 spares: a boundary skip loses only the first decision of s + 1, a skip within s only the first decision of s + 2 after the rest of s and all of s + 1.
     - +test=skip_fill and +test=skip_mid count the losses (1, and 2,049 over s + 1 and s + 2), and every run times the hold-off or shows that none fires.
     - closed: run 71, the release run of 1.4 (commit c8eafe2), signed the 1.4 top off with the new losses on all four channels (1 in skip_fill, 2,049 in skip_mid, against 4 and 2,052 in 1.3)

4 Review of the release 1.2 plan
================================

The plan of release 1.2 (area recovery of the partition) was reviewed as the
earlier plans were, against the 1.1 specification, RTL, flow, Makefile,
sign-off configurations and the figures of runs 24 and 34. Rows A1 to A5 are
its findings, all taken into the plan. Row A6 was found at the release run of
1.2 (run 57) and changed the top's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - The 1.0 rebuild runs the main flow in its own folder and is compared with run 24's checksums, and the 1.1 ECO starts from those final databases. A changed hold margin, register mapping or synthesis setting in the main flow breaks the checksum at every stage, and a 1.2 partition built in the 1.0 folder reruns the 1.0 top on the new views.
     - critical
     - Release 1.2 is built in its own targets (``r12/release.mk``) and folder (``build/r12``) from the patched sources, with settings (``r12/settings.tcl``) that the older targets never read. The 1.1 checksum file, from a rebuild equal to run 34, landed before the first 1.2 layout (commit 55df186).
     - ``make release-1v0`` and ``make release-1v1`` at the start of ``make signoff``.
     - closed, pass in runs 57 and 59
   * - A2
     - On the same 1.0 layout the flow gives +2.3 ps and sign-off +0.9 ps of SRAM input hold, the SRAM derate is already in the constraints, and 831 of the hold buffers sit at SRAM inputs, so margins cut from a comparison across layouts return the SRAM inputs to about +1 ps.
     - high
     - Hold margins for each endpoint class from pairs of flow and sign-off slack on the same layout, and an SRAM input hold step with an 8 ps target in the 1.2 flow (section 13).
     - SRAM input hold at FF in the 1.2 sign-off of the partition, at least 5 ps.
     - closed, +10.8 ps at FF in runs 55, 57 and 59
   * - A3
     - Hold buffers feed scan inputs (1,012), SRAM inputs (831), logic (553) and D inputs (315), and only 49 register-to-inverter-to-register paths carry one, so removing all 2,700 output inverters saves at most 0.28 point (53.09%), short of the 0.37 point needed.
     - high
     - The scan chains are restitched after the clock tree in clock-leaf order, and the levers are budgeted to at least 0.6 point before routing.
     - Hold buffers by endpoint class and the utilization of the 1.2 final layout (record R17).
     - closed: 15 hold buffers at scan inputs against 1,012, and 52.64% final utilization (runs 54 and 57)
   * - A4
     - 154 enabled registers have a synchronous reset with priority over the enable, so behind a gate on the bank's enable a loss of lock with the bank idle leaves them unreset. The tree hangs each SRAM clock pin on the nearest register leaf by distance, which can be a gated one.
     - high
     - A gate's enable is the bank's enable or its reset. None of the nine gated banks has a reset, so their enables carry no reset term. SRAM clock pins hang only on branches that no clock gate follows.
     - The four-state reset check with all 36 bank gates held shut (``tests/reset_banks_probe.sv``) and the gating check of the partition.
     - closed, pass in runs 57 and 59
   * - A5
     - The partition's pins are placed by the flow from the netlist, and the 1.1 debit pin was put by the ECO, so a new layout moves pins under the top's kept routes. A new tree shifts the partition's insertion delay under the top's kept tree, and "nothing excepted" forbids the repair.
     - high
     - Every partition pin at its 1.1 position from the 1.1 abstract, pins and obstructions checked equal, insertion delay within 10 ps of 1.1's at SS and FF, a top ECO allowed with its cells under except, flat timing on the 1.2 layouts.
     - The kept-top check (final DEF and netlist connections equal to 1.1's; row A6 replaces [frozen] by it), the abstract check and flat timing in the 1.2 release run, and the insertion delay in record R17.
     - closed: pins, obstructions, flat timing and the kept top pass in runs 57 and 59, and the insertion delay's mean is +9.1 ps (SS) and +5.5 ps (FF) against 1.1 (run 55); [frozen] gave way to the kept-top check (row A6)
   * - A6
     - Found at the release run of 1.2. The plan asked for [frozen] of the 1.2 top against the 1.1 final top with nothing excepted. The top's final DEF came out byte-equal, and the sign-off command, which judges a change against its start, stopped with "frozen.start is the final layout itself", so the top's release verdict was SIGNOFF FAIL and the stop was listed as a fault of the command.
     - high
     - No [frozen] in the 1.2 top's configuration while its layout is kept byte-equal; ``make r12-check-top-kept`` records the kept layout; the pending row that called the stop a tool fault goes (specification, section 13).
     - The 1.2 release run from a clean checkout with the locked files beside it: SIGNOFF PASS at both levels and the lock check passing, not N/A.
     - closed: run 59, the release run from a clean checkout of commit d8ae319 with the locked files beside it, gave SIGNOFF PASS for both levels (29 and 31 checks, the lock check passing at both) and every own check passed

5 Review of the release 1.3 plan
================================

The plan of release 1.3 (specification, section 14) was reviewed against
the specification, this table, the sign-off configurations, the Makefile and
release includes, the flow and release 1.2 scripts, the project's own checks
and record R17, and the sign-off command's help on [frozen], equiv and ECOs.
B1 to B5 are its findings, all taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Spare flip-flops have their clock pin on a tie cell. The flat timing check takes every register clock pin and fails when any is unclocked, so about 220 spare clock pins (four partitions of about 20 groups and some 30 groups at the top, two flip-flops each) fail it in func and shift at SS and FF.
     - high
     - The flat check counts the clock pins of ``spare_`` flip-flops apart and holds their number to the census, which shows each clock pin on its group's tie.
     - Flat timing in the 1.3 release run, and the census.
     - closed: flat timing in run 64 counted 308 spare clock pins apart, equal to the census (4 x 56 + 84), and failed on a count of 0 (run 63)
   * - B2
     - The floorplan and scan check, run on the final routed layout since 1.2, requires every scan flip-flop on a chain. The spares use the design's scan flip-flop and stay off the chains, so about 40 loose flip-flops in the partition and 60 at the top fail it at both levels.
     - high
     - The check leaves out ``spare_`` flip-flops and reports their number, which must equal the census.
     - The geometry check in the 1.3 release run.
     - closed: the check counted 56 and 84 spare flip-flops apart, equal to the census, in run 64, and failed on a census of 55 (run 63)
   * - B3
     - [frozen] clock_tree counts an added flip-flop (as the 1.1 configuration did with its new registers), while the plan excepted only the filler, so [frozen] fails at both levels on the spare flip-flops.
     - high
     - The spares stand under except by their prefix, with the reason. Filler is listed only if the failure prints its names.
     - [frozen] of both levels in the 1.3 release run.
     - closed: [frozen] passed at both levels in run 64 with the spares under ``spare_*`` (56 and 84 clock tree changes allowed); the filler was not printed and is not listed
   * - B4
     - For the later L8 fix. The port's decision and output registers sit on gated leaves (dec_clk on accept, llr_clk on the spine's valid), 59 of about 80 flip-flops a port in the north band. A hold-off register hung on the nearest leaf, dec_clk, holds ready low, so no decision is accepted, dec_clk stops, the debit is never sampled and the port stays shut until a core reset.
     - high
     - A spare flip-flop taken into use hangs only on an ungated leaf or one whose enable covers every cycle in which it changes. The 20 um port bound is measured to the ungated-leaf registers, and the census reports each port spare flip-flop's distance to an ungated-leaf sink.
     - The census in 1.3, and a bench run of the later fix with the debit arriving while the hold-off is set.
     - closed: 36 port spare flip-flops, the farthest 11.3 um from an ungated-leaf sink (run 64); in release 1.4 the hold-off registers hang on ungated leaves, and +test=skip_mid takes the debit of a skip on a decN_last inside a hold-off, which still lasts its full length (run 71)
   * - B5
     - In the partition each SRAM row has four channels of 19.6 x 84 um, the outer ones at the symbol buffers' pins. A cell at the outer end of one is over 60 um from a group in the band or an inner channel, so the 40 um reach fails unless every channel holds a group. At the top, taps and endcaps in the 12 um channels between the partitions are about 180 um from the spine.
     - medium
     - Groups in all eight channels, and the reach measured over logic cells, with taps, endcaps, filler and decaps aside.
     - The reach figure of the census on both final layouts.
     - closed: reach 33.8 um in the partition and 37.0 um at the top (run 64); the census failed at 69.7 and 57.1 um without the most needed group

6 Review of the release 1.4 plan
================================

The plan of release 1.4 (specification, section 15) was reviewed against
sections 6.1 to 6.3 and 14 of the specification, sections 2.2 to 4.4 of the
interface document, the port controller's RTL and the 1.1 RTL patch, the
trial sketch of release 1.3 and its constraints, the release includes and
spare scripts of 1.3, records R14, R16 and R18, the top's sign-off
configurations and pending list, parts of the bench and its 1.1 patch, and
the sign-off command's help on [frozen], equiv and closing. C1 to C4 below
are its findings, all taken into the plan; they are distinct from rows C1 to
C5 of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The plan let the fix tap the D input of the port's ready register or the load of its early-last counter. That cone, from the decision inputs (390 ps) through the acceptance term, is the top's worst setup path (+77.1 ps at SS in 1.1, +77.0 ps in 1.3). Spares of drive 1 up to 20 um away add a gate and a detour in series, and a metal-only change cannot upsize or add cells, so the ECO would stop.
     - high
     - The hold-off acts on decN_ready after the ready register, its register is set in parallel from the acceptance term, the tapped paths' 1.3 slack is read first, the edit is timed with estimated wires before routing, and the spares are assigned for the four ports together (section 15.1).
     - The ECO's timing before routing, and setup at SS in the 1.4 sign-off.
     - closed: the edit left the new registers +62.4 ps of setup at SS with estimated wires, and run 71 signed the top off at +73.5 ps (1.3: +77.0); the worst path starts at the subcarrier count, with nothing added to the ready register's cone from the decision inputs
   * - C2
     - +test=skip_reset resets the core while the decoder waits at subcarrier 0 of symbol 3. The decision port register resets to symbol 0 and no last, so the first decision reads as a symbol change without a decN_last, the within-symbol rule arms, and the first decision of symbol 4 is held off in ordered traffic. The same happens in lag_three and skip_unseen, and after any reset that finds the decoder on symbol 1, 2 or 3.
     - medium
     - Nothing arms the within-symbol case before the first decN_last accepted after a core reset, which takes one more register a port (sections 6.2 and 15.1, and the interface document, section 4.1).
     - The pacing check in skip_reset, lag_three and skip_unseen, and +test=reset_core, which resets with one channel armed.
     - closed: all pass in run 71, and no hold-off fires after the reset in reset_core, skip_reset before the first decN_last, lag_three or skip_unseen
   * - C3
     - In +test=skip_fill the debit of the skip brings the count to zero, so the next decision is accepted only when s + 1 has filled, hundreds of cycles later. A pacing rule of the specified gap after a possible skip and never longer fails there, and around a table initialization or a root gate.
     - low
     - The 1.4 pacing check keeps every existing exemption and bounds the gap after a possible skip only while a credit is held.
     - skip_fill, skip_full and skip_twice under the 1.4 bench.
     - closed: all pass in run 71 with every earlier exemption kept
   * - C4
     - A fault of 1.1 not listed before. In step, after the decN_last of s - 1 the decoder sends s + 2, two symbols skipped. d = 2 reads as a head newer, head s is kept and its credit returned, s + 3 gives d = 1, and s + 4 gives d = 0 and is paired with the samples of s, against section 6.3 as then written and the 1.1 plan's "for any sequence of skipped symbols".
     - high
     - Release 1.5: the counts of section 6.3 see s + 2 as two symbols past the head, and the first decision of s + 2 skips both buffers.
     - +test=skip_two in the sign-off bench, failing on 1.3 and 1.4.
     - closed by release 1.5 (runs 75 and 76): one decision lost, no foreign pair


7 Review of the release 1.5 plan
================================

The first plan of release 1.5, the partition's new pairing and table
initialization rules, was reviewed against sections 5, 6 and 15 of the
specification, sections 3.2, 4.1, 4.4 and 7 of the interface document, the
earlier reviews and the 1.4 RTL of the port controller, the sequencer, the
configuration registers and the tables. D1 to D6 are its findings, all taken
into the plan of section 6.3 before the RTL was written. The review found
the initialization rules sound: a seed write after CTRL.init waits behind the
init write at the top, a second CTRL.init reaches the partition at least 70
cycles after the first stop and its restarted sweep ends before acceptance
resumes, and a write in the last sweep cycle restarts the sequence.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The plan had the decision after a core reset read symbol 0 and no last, so it was in line when its symbol number was 0. In step, the decoder skips 3 and waits at subcarrier 1 of 0, the lock is lost before 0's beat 0, and 0 is the first symbol held: its subcarriers 1 to 2,047 are valid against the partition's 0 to 2,046. A decoder waiting at subcarrier 0 of 2 across a reset instead had its whole symbol erased.
     - high
     - Every decision is out of line from a core reset to the first decN_last (section 6.3). This costs up to one symbol after each core reset.
     - +test=skip_late, reset_core, lock_loss and every run's first symbol after power-up.
     - closed: pass in runs 75 and 76
   * - D2
     - s full, s + 1 filling. The decoder's only decision of s + 1 is its decN_last, which skips s and returns a credit, so s + 1 stays held. The first decision of s + 2, in order after that decN_last, sets no hold-off, skips s + 1, and the three decisions accepted before its debit arrives are erased: four lost, where section 15 gives one. Two skips in a row lost five in the same way.
     - medium
     - A buffer that becomes full after the decoder has passed or finished it is freed at once, with no credit and no debit, and a decision that finds both buffers older skips both, with two debits in consecutive cycles (section 6.3).
     - +test=skip_paced (items of both cases), skip_two and skip_open, with the credit equation of the pairing check.
     - closed: pass in runs 75 and 76
   * - D3
     - The decoder ends 2 and waits for 3, and a core reset comes before 3's beat 0. The block then holds 3 and 0, and the decoder, whose input lost 3, sends 0. d = 3 sets the decoder count three behind 3, so 0, 1 and 2 are erased and the decoder's next 3 is paired with the samples of the 3 held, four symbols earlier, until the next core reset. A stall with h + 2 to h + 4 dropped and a loss of lock during h + 4 gives a lag of four at the same decision.
     - high
     - None that 2-bit symbol numbers allow: at the one decision after a core reset that first finds a full buffer, a lag of three and a skip of the first symbol held give the same numbers. The range is stated (section 6.3 and the interface document, sections 4.4 and 7.6).
     - The stated range; no bench run makes this input.
     - open, specified
   * - D4
     - The second half of symbol 1 is lost and symbol 2's beats 512 to 1,023 follow. The plan counted 2, but its beats were written in order into 1's buffer, which closed good, so 1's subcarriers 1,024 to 2,047 were paired with the samples of 2.
     - medium
     - A beat whose symbol number differs from that of the filling buffer closes it as full and bad and is not written (section 6.1).
     - +test=lost_half, which fails on 1.4.
     - closed: pass in runs 75 and 76
   * - D5
     - The plan returned a credit only for a decN_last that released no buffer, and a skip releases one, so a skipping decN_last that kept the other buffer left the count one below the full buffers.
     - low
     - A decN_last returns a credit when it releases no buffer as finished (section 6.3).
     - The pairing check's credit equation in every run.
     - closed: pass in runs 75 and 76
   * - D6
     - The partition now skips within a symbol at the first decision of s + 1, which is not at a symbol start, so the port's within-symbol hold-off, set at the first decision of s + 2, no longer covers a skip, against section 6.2's "that the partition may take as a skip".
     - low
     - Section 6.2 states that the within-symbol case only delays a decision, since the decisions of s + 1 are erased as out of line in any case. The port is that of release 1.4.
     - +test=skip_mid, which counts two hold-offs, both timed.
     - closed: pass in runs 75 and 76
