=====================================
Runs
=====================================

Each row is one run that decided something. WNS and hold are at SS in func
unless marked, in ps. Overflow is the global router's, DRC the detailed
router's count, and area the design area with macros. The record beside each
row gives the paths, the diagnosis and the fix.

==== =========== ============= ========= ====== ============== ========= ===== ================ ======
Run  Level       Stage         WNS       TNS    Hold           Overflow  DRC   Area (um2)       Record
==== =========== ============= ========= ====== ============== ========= ===== ================ ======
1    both        synthesis     --        --     --             --        --    --               R01
2    yice_chan   placement     -319      --     --             --        --    --               R02
3    yice_chan   placement     +40.3     0      -4.4           --        --    22,791 (57.7%)   R02
4    yice_top    placement     +120.2    0      +92.4          --        --    --               R02
5    yice_chan   sign-off      +53.7     0      +42.7 (FF 12)  54        0     22,314 (56%)     R03
6    yice_chan   sign-off      +58.2     0      +14.7          54        0     22,314 (56%)     R03
7    yice_top    sign-off      --        --     --             5         0     161,306          R04
8    yice_top    sign-off      +154.2    0      +8.5           5         0     161,306          R04
9    both        gate level    --        --     --             --        --    --               R05
10   yice_chan   sign-off      +47.0     0      +12.0 (FF)     75        0     22,391 (52.2%)   R06
11   yice_top    sign-off      +138.7    0      +4.4 (FF)      0         0     174,585          R06
12   both        flat timing   +47.0     0      +4.4 (FF)      --        --    --               R06
13   both        own checks    --        --     --             --        --    --               R06
14   yice_chan   DRC deck      --        --     --             --        --    --               R06
15   yice_top    DRC, drop     +129.9    0      +4.8 (FF)      0         0     174,598          R06
16   yice_chan   sign-off      +44.8     0      +11.9 (FF)     --        0     22,395 (52.2%)   R06
17   yice_chan   sign-off      +53.9     0      +5.4 (FF)      --        0     23,116 (53.9%)   R07
18   yice_top    sign-off      +101.0    0      +6.2 (FF)      --        0     174,606          R07
19   both        idle power    --        --     --             --        --    --               R10
20   yice_top    ECO, partial  +101.8    0      +12.5 (FF)     --        0     --               R08
21   both        closing run   +53.9     0      +5.4 (FF)      --        0     23,116 (53.9%)   R11
23   both        sign-off      +54.1     0      +0.9 (FF)      --        0     22,879 (53.4%)   R12
24   both        release run   +54.1     0      +0.9 (FF)      --        0     22,879 (53.4%)   R13
25   yice_chan   1.1 ECO       -77.9     --     --             --        --    --               R14
26   yice_top    1.1 ECO       -120.3    --     --             --        --    --               R14
27   both        1.1 checks    --        --     --             --        --    --               R14
28   both        pairing, 1.0  --        --     --             --        --    --               R15
29   both        1.1 sign-off  --        --     --             --        --    --               R16
30   yice_chan   1.1 sign-off  --        --     --             --        --    --               R16
31   both        1.1 sign-off  +54.1     0      +9.8 (FF)      --        0     22,886 (53.4%)   R16
32   both        1.1 sign-off  +54.1     0      +9.8 (FF)      --        0     22,886 (53.4%)   R16
33   yice_chan   1.1 release   +54.1     0      +9.8 (FF)      --        0     22,886 (53.4%)   R16
34   both        1.1 release   +54.1     0      +9.8 (FF)      --        0     22,886 (53.4%)   R16
35   yice_chan   1.2 flow      --        --     --             --        --    --               R17
36   yice_chan   1.2 flow      --        --     --             --        --    --               R17
37   yice_chan   1.2 flow      --        --     --             --        --    (52.95%)         R17
38   yice_chan   1.2 flow      --        --     --             --        --    --               R17
39   yice_chan   1.2 flow      --        --     --             --        --    --               R17
40   yice_chan   1.2 flow      --        --     --             --        --    (52.36%)         R17
41   yice_chan   1.2 flow      +50.3     0      +4.3 (FF)      --        0     22,457 (52.4%)   R17
42   yice_chan   1.2 sign-off  +58.6     0      +4.3           --        0     22,457 (52.4%)   R17
43   both        1.2 sign-off  --        --     --             --        --    --               R17
44   yice_chan   1.2 sign-off  +58.6     0      +4.3           --        0     22,457 (52.4%)   R17
45   yice_chan   1.2 flow      +34.1     0      +5.7 (FF)      --        0     22,611 (52.7%)   R17
46   yice_chan   1.2 tree      --        --     --             --        --    --               R17
47   yice_chan   1.2 flow      +47.9     0      +4.4 (FF)      --        0     22,530 (52.5%)   R17
48   yice_chan   1.2 sign-off  +55.0     0      +2.3 (FF)      --        0     22,530 (52.5%)   R17
49   yice_chan   1.2 flow      +35.6     0      +4.1 (FF)      --        0     22,440 (52.3%)   R17
50   yice_chan   1.2 sign-off  +49.9     0      +3.5 (FF)      --        0     22,440 (52.3%)   R17
51   yice_chan   1.2 tree      --        --     --             --        --    --               R17
52   yice_chan   1.2 flow      +38.2     0      +6.0 (FF)      --        0     -- (52.6%)       R17
53   yice_chan   1.2 sign-off  --        --     --             --        0     --               R17
54   yice_chan   1.2 flow      +35.3     0      +6.0 (FF)      --        0     22,574 (52.6%)   R17
55   yice_chan   1.2 sign-off  +45.1     0      +5.9 (FF)      --        0     22,574 (52.6%)   R17
56   yice_top    1.2 sign-off  +77.1     0      +12.6 (FF)     --        0     --               R17
57   both        1.2 release   +45.1     0      +5.9 (FF)      --        0     22,574 (52.6%)   R17
58   yice_top    1.2 lock      --        --     --             --        --    --               R17
59   both        1.2 release   +45.1     0      +5.9 (FF)      --        0     22,574 (52.6%)   R17
60   yice_chan   1.3 sign-off  +45.1     0      +5.9 (FF)      --        0     22,624 (52.8%)   R18
61   yice_top    1.3 sign-off  +77.0     0      +12.6 (FF)     --        0     --               R18
62   yice_chan   1.3 sign-off  +45.1     0      +5.9 (FF)      --        0     22,624 (52.8%)   R18
63   both        1.3 own       +45.1     0      +5.9 (FF)      --        --    --               R18
64   both        1.3 release   +45.1     0      +5.9 (FF)      --        0     22,624 (52.8%)   R18
65   yice_top    1.4 frozen    --        --     --             --        --    --               R19
66   yice_top    1.4 sign-off  +73.5     0      +12.6 (FF)     --        0     --               R19
67   yice_top    1.4 function  --        --     --             --        --    --               R19
68   yice_top    1.4 function  --        --     --             --        --    --               R19
69   yice_top    1.4 sign-off  +73.5     0      +12.6 (FF)     --        0     --               R19
70   both        1.4 own       +45.1     0      +5.9 (FF)      --        --    --               R19
71   both        1.4 release   +45.1     0      +5.9 (FF)      --        0     22,624 (52.8%)   R19
72   both        1.5 flow      +48.2     0      +3.5 (FF)      --        0     -- (52.8%)       R20
73   yice_top    1.5 timing    +89.9     0      +7.3 (FF)      --        --    --               R20
74   yice_chan   1.5 layout    --        --     --             --        --    --               R20
75   yice_chan   1.5 sign-off  +54.4     0      +4.0 (FF)      --        0     22,644 (52.8%)   R20
76   yice_top    1.5 sign-off  +74.3     0      +11.3 (FF)     --        0     174,695          R20
77   both        1.5 own       --        --     --             --        --    --               R20
78   both        1.5 own       +54.4     0      +4.0 (FF)      --        --    --               R20
79   both        1.5 release   +54.4     0      +4.0 (FF)      --        0     22,644 (52.8%)   R20
==== =========== ============= ========= ====== ============== ========= ===== ================ ======

Runs 5 and 7 ended in failures that their records describe. Run 6 gave
SIGNOFF PASS for the partition. Run 8 passed every check of the top but
``levels``, which needs the partition's passing report on the same RTL. Runs
10 and 11 are on the outline fixed at RTL freeze, and were built from commit
ee55578 with the floorplan changes that 92abb32 later committed still
uncommitted. Every sign-off run from run 17 on is on a committed layout. Run 10 gave SIGNOFF PASS
for the partition, and run 11 failed on DRC alone, with 90 markers inside the
partition copies that run 10's sampled windows had missed. The figures of runs
6, 8, 10 and 11 are the sign-off command's (``runs/signoff.csv``), the others
the flow's or the project's own checks'.

Run 16 repeated the partition's whole sign-off on the moved straps and gave
SIGNOFF PASS with 28 checks passed, the record check among them.

Runs 17 to 20 are on the RTL of the joint LLR scales (R07). Run 17 gave
SIGNOFF PASS for the partition and recorded its figures. Run 18 failed on
the reset crossing check alone, which the first synchronizer stages of commit
55966df answered. Run 19 measured idle power on the routed layout of both
levels (R10). Run 20 ran the top's figure checks again with --record after
that change and the ECO stage's repairs (R08), and every check that it ran
passed.

Run 21 is the closing run, ``make signoff`` from a clean checkout of commit
8e9c3dd. Both levels gave SIGNOFF PASS, and every own check passed but the
floorplan check, on the partition's utilization of 53.17% (R11). Its WNS and
hold are the partition's, the worse of the two levels; the top's are in R11.

Run 23 took the partition through its whole sign-off and the top through its
figure checks on the RTL of commit f97e52f, which brought the partition's
placed utilization back to 52.70% (R12), and recorded their figures. Run 22,
the ``make signoff`` run of commit 28bf2b9, the candidate for release before
that change, was stopped once its partition had given SIGNOFF PASS, because
the change superseded it; it decided nothing and has no row.

Run 24 is the release run, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit 11f25db. Both levels gave SIGNOFF PASS
under the release bars and every own check passed (R13).

Runs 25 to 27 were made in a working tree while the ECO of release 1.1 was
written, each on the 1.0 layout that ``make gds`` rebuilds, with the flow's
own timing (R14). Run 28 ran the pairing check with the 1.1 bench on the 1.0
RTL, and five skip runs failed as they must (R15). Runs 29 to 33 are ``make
signoff`` from clean checkouts: run 29 (commit 6f6bd71) was stopped when the
partition's equivalence check found no resynthesized netlist, run 30 (commit
d8487e9) when the partition's constraint check found the debit output
unconstrained, run 31 (commit 2dcf161) signed the partition off and failed
the top on names of its new registers, and run 32 (commit bf037e0) signed
both levels off and recorded their figures. Run 33 (commit d9fe93c) signed
the partition off under the release bars and ended during the top's checks,
when the machine's disk filled and its shell was restarted. Run 34 is the
release run of release 1.1 (R16). The WNS and hold of runs 31 to 34 are the
partition's from the sign-off command; the top's are in R16.

Runs 35 to 41 were made in a working tree on the 1.2 partition with the
flow's own timing, and run 42 is the partition's first 1.2 sign-off, whose
RTL checks failed on the clock gate's module missing from its sources; run
43 was refused by the command, which takes ``--record`` only without
``--release``; run 44 recorded the partition's figures and failed on its
mutants and the rtl check (R17).

Runs 45 to 55 lay the partition out again on the 1.2 RTL with the banks as
packed registers. Runs 46 and 51 probed the tree stage alone on the
placement of runs 45 and 49, several settings each. Runs 48, 50, 53 and 55
are sign-offs of the partition with ``--record``: run 48 passed with the
insertion delay 32 ps over 1.1's, run 50 failed the clock slew at the gate
copies and the slew at their test enable, run 53 failed the latter and was
stopped, and run 55 passed and recorded the figures (R17). Run 56 is the
top's 1.2 sign-off with ``--record``. Run 57 is the release run of release
1.2, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
353f09e; its WNS and hold are the partition's, and the top's are in R17.
It signed the partition off and failed the top on [frozen] alone, which
stops on a start equal to the final layout. Commit d8ae319 takes [frozen] out
of the kept top's configuration; run 58 ran its frozen and lock checks alone
(frozen N/A, lock passed), and run 59, the release run of commit d8ae319 from
a clean checkout with the locked files beside it, signed both levels off with
the lock check passing and the layouts and figures of run 57 (R17).

Runs 60 to 64 are release 1.3, the spare groups added to the 1.2 layouts by
an ECO (R18). The ECO stage routed the tie nets with no router violation at
either level, and the flow's timing after it equalled 1.2's. Run 60 signed
the partition off on the working tree and failed only the record check,
which had no row yet; runs 61 and 62 recorded the figures of the top and the
partition, and the top's run 61 failed only the level check, which read run
60's report. Run 63 ran the own checks by hand, with the probes of the spare
counts. Run 64, the release run of commit c985409 from a clean checkout with
the locked files beside it, signed both levels off with the lock check
passing, and every own check passed. Its WNS and hold are the partition's;
the top's are +77.0 ps and +12.6 ps (FF).

Runs 65 to 71 are release 1.4, the skip hold-off connected on the 1.3 top's
spares in metal only (R19). The edit routed 185 nets with no router
violation, and no repair was needed. Run 65 judged [frozen] and equivalence
alone, run 66 the whole top with the 1.3 bench, which failed the skip runs
on the RTL and the final netlist alike as it must, and runs 67 and 68 the
function checks with the 1.4 bench before and after its skips were made on
all four channels. Run 69 recorded the top's figures and failed only the
level check, which read a stale partition report. Run 70 ran the own checks
by hand with their probes. Run 71, the release run of commit c8eafe2 from a
clean checkout with the locked files beside it, signed both levels off with
the lock check passing, and every own check passed. Its WNS and hold are the
partition's; the top's are +73.5 ps and +12.6 ps (FF).

Runs 72 to 79 are release 1.5, both levels laid out again from the 1.5 RTL
(R20). Run 72 built the 1.5 flow on the 1.4 sources in a working tree and
judged it with the sign-off command's slack and electrical checks and a
whole partition sign-off, which failed only the record check. Run 73 judged
the top's logic and timing on the 1.5 RTL, the new crossing entries among
them. Run 74 judged the partition's logic, timing, layout and decks and was
stopped after power and drop failed on the 1.4 bench, which erased no first
symbol. Runs 75 and 76 are the whole sign-offs with --record: the partition
gave SIGNOFF PASS with 28 checks passed, and the top passed 28 checks and
failed rebuilt, whose PLL views had not been generated in that build, and
levels, whose partition report was made before an instance of the top's
RTL was renamed. Run 77 ran the own checks by hand and failed the scan shift
of chain 19 (a falling-edge register counted as a shift), the floorplan
check (two synchronizer flip-flops left plain by a name that the scan swap
skips) and the power check (the 1.0 bench). Run 78 ran them again after the
fixes, and all passed, flat timing among them. Run 79, the release run of commit
ba013ba from a clean checkout with the locked files beside it, signed both
levels off with the lock check passing, and every own check passed. Its WNS
and hold are the partition's; the top's are +74.3 ps and +11.3 ps (FF).

