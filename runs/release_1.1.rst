Release 1.1
===========

Release 1.1 is commit 6324cfe. Its design is that of c2c24f2: the two commits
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

Verdicts
--------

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
(``runs/top_clock_1.1.rst``).

Release 1.0 against release 1.1
-------------------------------

The 1.0 column is release 1.0's clean run (``release_1.0.rst``) and, for the
top's clock figures, the clock report on release 1.0's layout
(``top_clock_1.0.rst``). The 1.1 column is this run and
``top_clock_1.1.rst``.

=========================================  ==============================  ==============================
Figure                                     Release 1.0 (e7f26f9)           Release 1.1 (6324cfe)
=========================================  ==============================  ==============================
bank setup SS / hold FF                    +26.9 / +14.7 ps                +46.4 / +13.1 ps
top setup SS / hold FF                     +47.8 / +12.4 ps                +31.8 / +12.1 ps
flat setup / hold, both levels             +47.0 / +11.7 ps                +6.5 / +10.7 ps
flat, worst bank port                      +60.8 / +29.2 ps                +34.0 ps
hit latency, lookups per cycle             9 cycles, 1.000                 9 cycles, 1.000
misses per round trip                      104.4                           104.4
SLVT share, bank / top                     10.1% / 14.8%                   9.0% / 6.2%
idle / full-load standard-cell power       7.78 / 80.34 mW (9.7%)          7.34 / 80.27 mW (9.1%)
top's own cells, idle / full load          4.17 / 7.67 mW                  4.08 / 7.80 mW
top's tree at idle                         1.46 mW                         1.89 mW
drop, bank                                 0.15%                           0.12%
drop, top VDD / VSS                        1.60% / 1.67%                   1.60% / 1.67%
drop, bank + top                           1.80% VSS                       1.78% VSS
scan chains, longest bank / top            439 / 448 flops                 439 / 448 flops
scan shift                                 all 131 chains                  all 131 chains
bank insertion at SS                       183.0 ps                        182.4 ps
top's mean insertion SS / FF               416.9 / 286.4 ps                363.9 / 252.3 ps
top's levels from ``clk``, registers       14 to 16                        10 to 12
top's levels from ``clk``, bank pins       7 to 8                          5
top's clock buffers                        604                             1,076 (157 of the trunk,
                                                                           taps and balance)
top's hold buffers                         6,372                           5,305
port registers from the mean, bank / top   13.3 / 13.1 ps                  8.2 / 29.1 ps
clock-tree slew at SS, bank / top          62.1 / 66.7 ps                  49.7 / 58.2 ps
die area, bank / top                       20,281 / 221,398 um2            20,281 / 221,398 um2
top's global route overflow                89                              1,235
DRC markers, bank / top                    0 / 0                           0 / 0
cells at synthesis, bank / top             25,719 / 17,054                 25,719 / 17,054
mutants, top all / control                 100% / 95%                      100% / 95%
mutants, bank all / control                96.7% / 100%                    96.7% / 100%
coverage, lines and branches               100%                            100%
=========================================  ==============================  ==============================

The top's tree has more buffers than release 1.0's: the tree builder built
919 of them below the taps and the 135 gates, against 604 for the whole tree
of release 1.0, and the flow's own trunk, taps and balance buffers add 157.
That is why the tree draws more at idle. The top's port registers sit within
29.1 ps of their mean, against 30 ps.
The overflow is that over the router's reserve on the global routes, most of
it around the centre of the spine where the trunk's double-spaced nets run,
and detailed routing ended with no violation. The flat setup margin of 6.5 ps
is on the enable of a copy of the AXI output register's clock gate, from
``m_axi_arready``.

Not checked
-----------

The sign-off's DRC drew 459 of the top's 2,294 windows in each run, with the
same draw in the whole run and the release run, so the channel rows of the
clock entry are covered only where the draw fell. ``make front-proof``,
``make bank-proof`` and ``make model`` are not part of ``make signoff`` and
did not run here. The release runs ran beside each other and beside CI, so
their times are longer than alone.
