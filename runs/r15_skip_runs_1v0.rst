=====================================================
R15 The skip runs on release 1.0
=====================================================

Run 28 ran the pairing check (``scripts/check_pairing.sh``) with the bench and
probe of release 1.1 on the RTL of release 1.0 (``rtl/``, as signed off in
run 24), to show that the new runs fail on the fault that release 1.1 mends
and that the check fails on it::

    CELL_MODELS=build/checks/cells.v SIMULATE="$(SIMULATE)" CHECK_DIR=build/checks/pairing_1v0 \
        PAIRING_DESIGN=<design.json with the bench files of build/eco/src/tb> \
        PAIRING_PROBE=build/eco/src/tests/chan_probe.sv scripts/check_pairing.sh

The check failed, with five of its 20 runs failing and the other 15 passing::

    FAIL: skip_fill  CHAN PROBE FAIL ... credit_errors=23
    FAIL: skip_full  CHAN PROBE FAIL ... pairing_errors=23 credit_errors=46
    FAIL: skip_mid   CHAN PROBE FAIL ... credit_errors=56
    FAIL: skip_twice CHAN PROBE FAIL ... pairing_errors=23 credit_errors=46
    FAIL: skip_reset CHAN PROBE FAIL ... pairing_errors=23 credit_errors=46
    FAIL: 5 of 20 runs failed the pairing check

The first lines of each failing run are below. On release 1.0 a skipped head
is kept, so the decoder's next symbol is erased against it, and no debit
leaves the partition, so the port's count stays one too high.

============ ========================================================================================
Run          First failing lines on release 1.0
============ ========================================================================================
skip_fill    channel 0 credit count 1, expected 0: 0 full buffers, ... 0 debits on their way;
             BENCH FAIL channel 0 decN_ready without a credit at cycle 8218
skip_full    decision of symbol serial 2 at subcarrier 1: the partition erases it, the specification
             pairs it; BENCH FAIL output at cycle 10703: expected 1f13091f81, got 0000000000
skip_mid     channel 0 credit count 2, expected 1; BENCH FAIL decN_ready without a credit at cycle 16807
skip_twice   as skip_full, at the first skip
skip_reset   as skip_full, at the skip before the core reset
============ ========================================================================================

The bench stops at its twelfth error, before release 1.0 pairs a later symbol
with an old buffer. In a scratch copy of skip_full with that limit lifted and
the decoder taken on to symbols 4 and 5, the probe's sample check showed the
fault itself (this copy is not committed)::

    CHAN PROBE 22705000 ps: channel 0 decision of symbol serial 5 at subcarrier 0 paired with sample
    word db36c172... entry 0, which holds the samples of symbol serial 1 (modulo 8) at these subcarriers

The 12 runs of release 1.0, lag_three, hinit_min and skip_unseen passed on
release 1.0 as on release 1.1. On release 1.1 all 20 runs pass (run 29).
