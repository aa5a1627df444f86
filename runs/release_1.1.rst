Release 1.1
===========

Release 1.1 is commit 5fc5fe2. It was checked out afresh with an empty build
folder, and ``make signoff`` rebuilt both levels from the checkout to GDS,
ran each level's whole sign-off, wrote both levels' views, ran the project's
own checks and built the hand-off package and the power figures. Every step
passed, the record included. Both levels were then signed off with the
release bars (``signoff run --release``, each with its own ``--out``) on the
same build. CI (``.ci/run`` in another fresh clone of 5fc5fe2, with an empty
``HOME``) passed beside it.

Two builds came before it. The first build of release 1.1, commit 6324cfe,
signed off before the hold repair and the group delays were changed
(``thermal_ctx_hold_power.rst``), and its record follows this one. A second
build, c1f0a48 with its top's cell area recorded at 6b1abff, signed off the
same way: SIGNOFF PASS for the bank (29 checks, 1,235 s) and the top (30
checks, 2,894 s) with the release bars, every own check passed, and CI
passed at a48d8ce. Its top's side of ``scan_out`` from ``u_bank6`` took
689.7 ps of its 680 ps, which 5fc5fe2 mends by swapping the scan outputs'
feedthrough cells for SLVT ones after routing. Its other figures are those
of 5fc5fe2 in the table below, but for the top's SLVT share (6.8%) and its
power (3.549 and 7.251 mW).

Verdicts
--------

================================  ==========================================  ========
Run                               Verdict                                     Time
================================  ==========================================  ========
``make signoff``, ctx_bank        SIGNOFF PASS, 29 checks, record matched     778 s
``make signoff``, thermal_ctx     SIGNOFF PASS, 30 checks, record matched     2,487 s
``make signoff``, own checks      PASS, every own check                       488 s
``make signoff``, hand-off        package built, 12 SDC checks within 0.1     31 s
``make signoff``, power figures   built                                       83 s
``signoff run --release``, bank   SIGNOFF PASS, 29 checks                     1,279 s
``signoff run --release``, top    SIGNOFF PASS, 30 checks                     2,940 s
CI at 5fc5fe2                     6 passed, 0 failed                          888 s
================================  ==========================================  ========

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing: setup 38.2 ps, hold 3.7 ps, worst bank port 38.1 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS checks: every own check passed
    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (--release)

One CI run, at 0e72b0a, failed in the top's mutant run before any mutant
was judged: the sign-off command's runner could not start the bench script
that it had just written (``prlimit: failed to execute ... test=workload.sh:
Text file busy``). The next CI run, at 5fc5fe2, passed, and the whole and
release runs of both levels ran every mutant.

The clean build's final DEFs are the same as those of the working runs: the
bank is byte for byte the bank of the first build (MD5 ``1ad8cc74``), and the
top is run b17 of ``thermal_ctx_hold_power.rst`` but for the DEF's first
comment line (MD5 of the release DEF ``1aed589e``, GDS ``b8aedfe4``). The
clock report ran on the clean build (``top_clock_1.1.rst``), and so did the
routed report of the bank ports, which gave the top's side of every port.

Releases side by side
---------------------

The 1.0 column is release 1.0's clean run (``release_1.0.rst``) and, for the
top's clock figures, the clock report on release 1.0's layout
(``top_clock_1.0.rst``). The first 1.1 build's column is its clean run below
and its clock report (``top_clock_1.1.rst`` at 6324cfe). The 1.1 column is
this run and ``top_clock_1.1.rst``.

=========================================  ======================  ======================  ======================
Figure                                     Release 1.0 (e7f26f9)   1.1 first (6324cfe)     Release 1.1 (5fc5fe2)
=========================================  ======================  ======================  ======================
bank setup SS / hold FF                    +26.9 / +14.7 ps        +46.4 / +13.1 ps        +46.4 / +13.1 ps
top setup SS / hold FF                     +47.8 / +12.4 ps        +31.8 / +12.1 ps        +57.5 / +5.5 ps
flat setup / hold, both levels             +47.0 / +11.7 ps        +6.5 / +10.7 ps         +38.2 / +3.7 ps
flat, worst bank port                      +60.8 / +29.2 ps        +34.0 ps                +38.1 ps
hit latency, lookups per cycle             9 cycles, 1.000         9 cycles, 1.000         9 cycles, 1.000
misses per round trip                      104.4                   104.4                   104.4
SLVT share, bank / top                     10.1% / 14.8%           9.0% / 6.2%             9.0% / 7.5%
idle / full-load standard-cell power       7.78 / 80.34 mW         7.34 / 80.27 mW         6.82 / 79.73 mW
                                           (9.7%)                  (9.1%)                  (8.5%)
top's own cells, idle / full load          4.17 / 7.67 mW          4.08 / 7.80 mW          3.55 / 7.25 mW
top's tree at idle                         1.46 mW                 1.89 mW                 1.76 mW
drop, bank                                 0.15%                   0.12%                   0.12%
drop, top VDD / VSS                        1.60% / 1.67%           1.60% / 1.67%           1.60% / 1.67%
drop, bank + top                           1.80% VSS               1.78% VSS               1.78% VSS
scan chains, longest bank / top            439 / 448 flops         439 / 448 flops         439 / 448 flops
scan shift                                 all 131 chains          all 131 chains          all 131 chains
bank insertion at SS                       183.0 ps                182.4 ps                182.4 ps
top's mean insertion SS / FF               416.9 / 286.4 ps        363.9 / 252.3 ps        367.4 / 255.5 ps
top's levels from ``clk``, registers       14 to 16                10 to 12                10 to 12
top's levels from ``clk``, bank pins       7 to 8                  5                       5
top's clock buffers                        604                     1,076                   1,096
top's hold buffers                         6,372                   5,305                   1,336
port registers from the mean, bank / top   13.3 / 13.1 ps          8.2 / 29.1 ps           8.2 / 17.0 ps
clock-tree slew at SS, bank / top          62.1 / 66.7 ps          49.7 / 58.2 ps          49.7 / 58.4 ps
top's side of the bank ports, worst        fill 643.6 of 640 ps    scan_out 688.6 of 680   scan_out 654.1 of 680
die area, bank / top                       20,281 / 221,398 um2    20,281 / 221,398 um2    20,281 / 221,398 um2
top's cell area                            --                      5,770.2 um2             5,457.1 um2
top's global route overflow                89                      1,235                   1,324
DRC markers, bank / top                    0 / 0                   0 / 0                   0 / 0
cells at synthesis, bank / top             25,719 / 17,054         25,719 / 17,054         25,719 / 17,054
mutants, top all / control                 100% / 95%              100% / 95%              100% / 95%
mutants, bank all / control                96.7% / 100%            96.7% / 100%            96.7% / 100%
coverage, lines and branches               100%                    100%                    100%
=========================================  ======================  ======================  ======================

The hold buffers fell to 1,336, of which 747 serve the AXI read data, 550
the scan paths and 35 other input ports. The top keeps less hold slack than
in the first build (5.5 ps at sign-off and 3.7 ps in flat timing, against
12.1 and 10.7), since repair now holds register paths to 8 ps and pads no
end beyond its margin. The tree has 20 more buffers than the first build's,
but the delays that balance the gated groups stand behind their gates where
the gates' enables allow, so the tree draws 0.13 mW less at idle. The top's
mean insertion rose by 3.5 ps, since the groups behind the gates now meet the
mean more closely and pull it up. The flat setup margin of 38.2 ps is no
longer on the AXI output register's gate, whose delay stays in front of it.
The scan outputs' 216 feedthrough cells in SLVT bring ``scan_out`` to
654.1 ps of its 680 ps and the top's SLVT share to 7.5%.

Not checked
-----------

The sign-off's DRC drew 459 of the top's 2,294 windows in each run, so the
channel rows of the clock entry are covered only where the draw fell.
``make front-proof``, ``make bank-proof`` and ``make model`` are not part of
``make signoff`` and did not run here. The release runs ran beside each other
and beside CI and the working runs, so their times are longer than alone.

The first build
---------------

The first build of release 1.1 is commit 6324cfe. Its design is that of c2c24f2: the two commits
differ only in ``runs/signoff.csv``, where 6324cfe records two figures of the
top that the new clock entry moved. c2c24f2 was checked out afresh with an
empty build folder, and ``make signoff`` rebuilt both levels from the
checkout to GDS, ran each level's whole sign-off, wrote both levels' views,
ran the project's own checks and built the hand-off package and the power
figures. The top's whole run failed on its record alone, since its cell area
and core area had moved, so the placement group was run again with
``--record`` on that build and the figures committed as 6324cfe. Both levels
were then signed off with the release bars (``signoff run --release``, each
with its own ``--out``) on the same build: the bank at c2c24f2, whose
recorded figures 6324cfe leaves as they were, and the top at 6324cfe. CI
(``.ci/run`` in another fresh clone of c2c24f2 with an empty ``HOME``) passed
beside it, and again at cdf0adb, which first held this record, after the
release runs.

Verdicts of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ==========================================  ========
Run                               Verdict                                     Time
================================  ==========================================  ========
``make signoff``, ctx_bank        SIGNOFF PASS, 29 checks, record matched     780 s
``make signoff``, thermal_ctx     SIGNOFF FAIL, 29 passed, record failed      2,231 s
``make signoff``, own checks      PASS, every own check                       418 s
``make signoff``, hand-off        package built, 12 SDC checks within 0.1     28 s
``make signoff``, power figures   built                                       85 s
``--only placement --record``     figures written, 3 of them                  67 s
``signoff run --release``, bank   SIGNOFF PASS, 29 checks                     1,128 s
``signoff run --release``, top    SIGNOFF PASS, 30 checks                     2,110 s
CI at c2c24f2                     6 passed, 0 failed                          795 s
CI at cdf0adb                     6 passed, 0 failed                          774 s
================================  ==========================================  ========

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       23 of 25 items passed, 0 s
    SIGNOFF FAIL thermal_ctx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    PASS checks: every own check passed
    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (--release)

The two figures that the record failed were ``cell_area_um2`` (5,770.2 against
5,611.2) and ``core_area_um2`` (131,504 against 45,800). The second is the
area that the rows span: the rows at the top of the middle channel, which
hold the clock entry buffer, stretch it to the die's height. Every other
figure of both levels lies within 2% of the recorded ones.

The clean build's final DEFs are the same bytes as those of the working runs
(MD5 ``1ad8cc74`` for the bank, ``0a1352c3`` for the top), so the own checks,
power figures and clock report that ran on the working layouts hold for the
release, and the clock report was run once more on the clean build
(``runs/top_clock_1.1.rst`` at 6324cfe).

The first build's figures stand beside release 1.0's and the final build's in
the table above. The sign-off's DRC drew 459 of the top's 2,294 windows in
each run, with the same draw in the whole run and the release run, so the
channel rows of the clock entry are covered only where the draw fell. ``make
front-proof``, ``make bank-proof`` and ``make model`` are not part of ``make
signoff`` and did not run here. The release runs ran beside each other and
beside CI, so their times are longer than alone.
