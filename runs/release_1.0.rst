Release 1.0
===========

Release 1.0 is commit e7f26f9. It was checked out afresh with an empty build
folder, and ``make signoff`` rebuilt both levels from the checkout to GDS,
ran each level's whole sign-off, wrote both levels' views, ran the project's
own checks and built the hand-off package and the power figures. Both levels
were then signed off again with the release bars (``signoff run --release``,
each with its own ``--out``) on that build. CI (``.ci/run`` in another fresh
clone of e7f26f9 with an empty ``HOME``) passed beside it.

Verdicts
--------

================================  =========================================  ========
Run                               Verdict                                    Time
================================  =========================================  ========
``make signoff``, ctx_bank        SIGNOFF PASS, 29 checks, record matched    918 s
``make signoff``, thermal_ctx     SIGNOFF PASS, 30 checks, record matched    2,720 s
``make signoff``, own checks      PASS, every own check                      565 s
``make signoff``, hand-off        package built, 12 SDC checks within 0.1    40 s
``signoff run --release``, bank   SIGNOFF PASS, 29 checks                    1,330 s
``signoff run --release``, top    SIGNOFF PASS, 30 checks                    3,299 s
CI at e7f26f9                     5 passed, 0 failed                         924 s
================================  =========================================  ========

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (--release)
    7 passed, 0 failed                                                                          (make signoff)

The clean build's final DEF and GDS of both levels are the same bytes as
those of the working runs ``ctx_bank_route_5`` and ``thermal_ctx_route_6``
(MD5 ``e0b9f64e`` and ``f0e4f8f4`` for the bank's DEF and GDS,
``45a73d0f`` and ``528a1408`` for the top's), so the three DRC draws of the
top in ``budget_revision.rst`` ran on the released layout.

README figures against the clean run
------------------------------------

=========================================  ==============================  ==============================
README figure                              Working runs (685b8bf)          Clean run (e7f26f9)
=========================================  ==============================  ==============================
bank setup SS / hold FF                    +26.9 / +14.7 ps                +26.9 / +14.7 ps
top setup SS / hold FF                     +47.8 / +12.4 ps                +47.8 / +12.4 ps
flat setup / hold, both levels             +47.0 / +11.7 ps                +47.0 / +11.7 ps
flat, worst bank port setup / hold         +60.8 / +29.2 ps                +60.8 / +29.2 ps
hit latency, lookups per cycle             9 cycles, 1.000                 9 cycles, 1.000
misses per round trip                      104.4                           104.4
SLVT share, bank / top                     10.1% / 14.8%                   10.1% / 14.8%
idle / full-load standard-cell power       7.78 / 80.34 mW (9.7%)          7.78 / 80.34 mW (9.7%)
drop, bank                                 0.15%                           0.15%
drop, top VDD / VSS                        1.60% / 1.67%                   1.60% / 1.67%
drop, bank + top                           1.80% VSS                       1.80% VSS
scan chains, longest bank / top            439 / 448 flops                 439 / 448 flops
scan shift                                 all 131 chains                  all 131 chains
bank insertion at SS                       183.0 ps                        183.0 ps
port registers from the mean, bank / top   13.3 / 13.1 ps                  13.3 / 13.1 ps
clock-tree slew at TT, bank / top          59.0 / 56.0 ps                  59.0 / 56.0 ps
die area, bank / top                       20,281 / 221,398 um2            20,281 / 221,398 um2
DRC markers, bank / top                    0 / 0                           0 / 0
cells at synthesis, bank / top             25,719 / 17,054                 25,719 / 17,054
mutants, top all / control                 100% / 95%                      100% / 95%
mutants, bank all / control                96.7% / 100%                    96.7% / 100%
coverage, lines and branches               100%                            100%
=========================================  ==============================  ==============================

Every figure came out the same, as both layouts did. The flat timing's
per-port table of the clean run equals ``flat_port_slack_2.csv`` line for
line, and the power figures equal those of the integration notes.

Not checked
-----------

The release runs drew the same DRC windows as the whole runs, so the top's
DRC coverage is that of ``budget_revision.rst``: at least 881 of its 2,294
windows over three draws. ``make front-proof`` and ``make model`` are not
part of ``make signoff`` and did not run here. The release runs ran beside
each other and beside CI, so their times are longer than alone.
