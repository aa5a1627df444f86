Releases 1.2 and 1.2.1
======================

Releases 1.2 and 1.2.1 are both built from commit 8a6c1e6. It was checked out
afresh with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release``
rebuilt both levels from the checkout to GDS, built the ECO of release 1.2.1
on the routed top, and ran every level's whole sign-off and the ECO's own
configuration with the release bars, then the views, the ECO's path report
and spare check, the project's own checks, the hand-off package and the power
figures. Every step passed, the record included. CI (``.ci/run`` in another
fresh clone, with an empty ``HOME``) passed at 0872e9b, which differs from
8a6c1e6 only in the ECO's path report script, which CI does not run, and
again at dd21f5a, which first held this record.

Release 1.2 adds spare cells to both levels (the specification's Spare cells
and ECOs section), and release 1.2.1 takes EXOKAY as a read error by a
metal-only ECO on release 1.2's routed top (``eco_1.2.1.rst``). The RTL,
the testbench and the port budget are release 1.1's.

Verdicts
--------

====================================  ======================================================  ======================
Run                                   Verdict                                                 Time
====================================  ======================================================  ======================
make signoff, ctx_bank                SIGNOFF PASS, 29 checks, release bars, record matched   861 s
make signoff, thermal_ctx             SIGNOFF PASS, 30 checks, release bars, record matched   2,965 s, side by side
make signoff, thermal_ctx_eco         SIGNOFF PASS, 31 checks, release bars, record, frozen   with the top
                                      and goals matched
make signoff, views and ECO reports   views of both releases, ECO paths, ECO spare check,     46 s
                                      reach report
make signoff, own checks              PASS, every own check                                   568 s
make signoff, hand-off                package built                                           33 s
make signoff, power figures           built                                                   --
make signoff, all                     11 passed, 0 failed                                     4,586 s
CI at 0872e9b                         8 passed, 0 failed                                      1,159 s
CI at dd21f5a                         8 passed, 0 failed                                      1,093 s
DRC, seeds 21 and 22                  PASS, 3 of 3 items each                                 6,465 and 6,312 s
====================================  ======================================================  ======================

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 348 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS thermal_ctx_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS flat_timing: setup 2.3 ps, hold 2.6 ps, worst bank port 19.8 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS spares: ctx_bank, 39 groups within 48 um of every cell and 24 um of every register of u_walker u_lookup u_port
    PASS spares: thermal_ctx, 50 groups within 48 um of every cell and 30 um of every register of u_front u_axi u_merge
    PASS checks: every own check passed
    11 passed, 0 failed

The clean build's final DEFs and GDS are the same bytes as those of the
working runs, so the DRC draws, the clock report and the other figures taken
on the working layouts hold for the release. The clock report was run once
more on the clean build (``top_clock_1.2.rst``, at 8a6c1e6)::

    bank 12_final.def     db4ded12d1c21db36d2d27f13508f174
    top 12_final.def      a4f4393faab87a3a3fc07233eb63b123
    ECO 13_eco.def        6d6cf6a2c9eb22aa9d7d777c00bccf94
    bank ctx_bank.gds     8240847b27717604f61ef21aaca9fd8a
    top thermal_ctx.gds   a6fe5392ed064f0702daaa4b6ff2b76b
    ECO thermal_ctx.gds   e15e89749beeebab39d108f3bd29f6cf

A first start of the release run at 8a6c1e6's parent was stopped in the
bank's sign-off, since its checkout had no copy of the locked limits beside it
and the lock check read N/A. It was started again beside that copy, where
the lock check passed, and later at 8a6c1e6 after a fault in the ECO's path
report (it took the groups' tie cells for joined spares) was mended.

More DRC draws of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC checks a sample of the top's 10 um windows. Two more runs
with their own draws (``signoff run signoff/thermal_ctx.toml --only drc
--seed 21`` and ``--seed 22``, each with its own ``--out``) ran on release
1.2's GDS (the MD5 above) and passed with no marker outside the rules that
stock blocks break. ``scripts/drc_windows.py`` counts the union with the whole
run's draw and, with ``--region``, lists the windows over the clock entry's
four rows (x 361.6 to 369.8 um, y 299.4 to 300.5 um)::

    build/top/signoff: 459 windows on 457 places, 457 of them not in the runs before
    build/top/drc_seed21: 459 windows on 457 places, 253 of them not in the runs before
    build/top/drc_seed22: 459 windows on 456 places, 198 of them not in the runs before
    together: at least 908 of the die's 2294 windows (39.6%)
    window (36, 30) at 355.9 to 365.7 um, 292.9 to 302.7 um: build/top/drc_seed21
    window (37, 30) at 365.7 to 375.6 um, 292.9 to 302.7 um: build/top/drc_seed22

Both windows over the entry rows were checked, the first by seed 21 and the
second by seed 22, and neither had a marker. The channel below the rows holds
no cell.

How the spares changed the layouts
----------------------------------

The spares went in at the placement stage of both levels. In the bank the
layout closed as before. At the top, three things came to light, each in the
top's extracted timing or in flat timing, and each was mended at its cause
before the working runs:

- An AXI read credit counter (``u_axi.g_bank[4].count``) came out 15.4 ps
  late on the extracted wires after meeting the repair's margin on the global
  routes. A stage after detailed routing now repairs setup on the extracted
  wires by threshold swaps alone, which leave the routing as it is.
- The scan inputs' feedthrough to ``u_bank1`` took 722.7 ps of its 690 ps, and
  once that was mended the response from ``u_bank3`` took 598.8 ps of its
  590 ps. The repair stages now hold the scan inputs' feedthroughs with the
  same allowance for their long wires as the scan outputs', and hold every bank
  output to the top's registers as well as to its ports. The stage after
  routing swaps the feedthroughs of both scan directions to SLVT.
- The AXI output gate's enable from ``m_axi_arready`` met its setup check in
  the top's view and missed it by 9.6 ps in flat timing, whose reference for
  the inputs' budgets lies 27.1 ps later (the mean over both levels'
  registers). Holding every input path to 30 ps more left the gate 4 ps short
  even in the top's view, because the repair then chased 835 endpoints. The
  repair stages now ask only the twelve clock gates whose enables start at
  input ports for 30 ps more setup slack.

Every interface of every bank is within budget version 2 on the routed top.
The closest are the scan inputs of ``u_bank5`` (678.1 of 690 ps), the scan
outputs of ``u_bank1`` (664.6 of 680 ps) and the fill bus of ``u_bank0``
(581.8 of 640 ps).

Hold at the top
---------------

Hold at the top is thinner than in release 1.1: 3.9 ps at sign-off against
5.5 ps, and 2.6 ps in flat timing against 3.7 ps. Both are scan paths from a
flop's QN straight to another flop's SI between two gated groups of the
response merge, which the spare groups moved apart. At FF the launching
group's clock arrives 43.8 ps before the capturing one's, since the capturing
gate has a group-balance buffer in front of it, and the path has no hold cell
because the flow's repair saw 8 ps of margin on its estimated wires. From
sign-off's report (shift mode, FF)::

    Startpoint: u_merge.g_bank[3].g_entry[4].stored[60]$_DFF_P_
    Endpoint: u_merge.g_bank[3].g_entry[6].stored[60]$_DFF_P_
     1    2.9066    0.0201    0.0174    0.2379 ^ u_merge.g_bank[3].g_entry[6].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                    0.0105    0.0013    0.2336 ^ u_merge.g_bank[3].g_entry[4].stored[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     3    1.6540    0.0187    0.0374    0.2710 v u_merge.g_bank[3].g_entry[4].stored[60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0187    0.0001    0.2711 v u_merge.g_bank[3].g_entry[6].stored[60]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0106    0.0016    0.2774 ^ u_merge.g_bank[3].g_entry[6].stored[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0039   slack (MET)

A larger hold margin in the flow would pad these paths at the cost of more
hold buffers. It was not tried in this release.

Releases side by side
---------------------

The 1.1 column is release 1.1's clean run (``release_1.1.rst``) and its clock
report (``top_clock_1.1.rst``). The 1.2 and 1.2.1 columns are this run, the
working runs whose layouts it reproduced byte for byte, and
``top_clock_1.2.rst``. Release 1.2.1 is release 1.2 with the ECO at the top,
so its bank and every figure that the ECO does not touch are release 1.2's
(--). Cell counts and shares count function cells, and the spares apart.

========================================  ========================  ========================  ======================
Figure                                    Release 1.1 (5fc5fe2)     Release 1.2 (8a6c1e6)     Release 1.2.1
========================================  ========================  ========================  ======================
bank setup SS / hold FF                   +46.4 / +13.1 ps          +31.2 / +13.9 ps          --
top setup SS / hold FF                    +57.5 / +5.5 ps           +25.9 / +3.9 ps           +25.9 / +3.9 ps
flat setup / hold, both levels            +38.2 / +3.7 ps           +2.3 / +2.6 ps            --
flat, worst bank port                     +38.1 ps                  +19.8 ps                  --
hit latency, lookups per cycle            9 cycles, 1.000           9 cycles, 1.000           9 cycles, 1.000
misses per round trip                     104.4                     104.4                     104.4
SLVT share, bank / top                    9.0% / 7.5%               13.7% / 8.3%              --
idle / full-load standard-cell power      6.82 / 79.73 mW (8.5%)    6.98 / 78.67 mW (8.9%)               --
top's own cells, idle / full load         3.55 / 7.25 mW            3.63 / 7.38 mW                 --
top's tree at idle                        1.76 mW                   1.77 mW                   --
drop, bank                                0.12%                     0.14%                     --
drop, top VDD / VSS                       1.60% / 1.67%             1.60% / 1.67%             1.60% / 1.67%
drop, bank + top                          1.78% VSS                 1.77% VSS                 --
scan chains, longest bank / top           439 / 448 flops           439 / 448 flops           --
scan shift                                all 131 chains            all 131 chains            --
bank insertion at SS                      182.4 ps                  188.1 ps                  --
top's mean insertion SS / FF              367.4 / 255.5 ps          372.3 / 257.4 ps          --
top's levels from clk, registers          10 to 12                  10 to 12                  --
top's clock buffers                       1,096                     1,150                     --
top's hold buffers                        1,336                     1,127                     --
port registers from the mean, bank / top  8.2 / 17.0 ps             11.1 / 14.5 ps            -- / 14.5 ps
clock-tree slew at SS, bank / top         49.7 / 58.4 ps            56.6 / 58.2 ps            --
top's side of the bank ports, worst       scan_out 654.1 of 680     scan_in 678.1 of 690      --
die area, bank / top                      20,281 / 221,398 um2      20,281 / 221,398 um2      --
top's cell area, spares included          5,457.1 um2               5,557.7 um2               5,557.7 um2
top's global route overflow               1,324                     889                       --
DRC markers, bank / top                   0 / 0                     0 / 0                     0
spare cells, bank / top (ties apart)      --                        468 / 600                 468 / 598 free
spares and ties per function cell         --                        1.60% / 1.96%             --
spare reach, dense units, bank / top      --                        18.1 / 24.3 um            -- / 24.3 um
spare reach, every cell, bank / top       --                        33.3 / 42.4 um            -- / 42.4 um
cells at synthesis, bank / top            25,719 / 17,054           25,719 / 17,054           -- / 17,108
mutants, top all / control                100% / 95%                100% / 95%                100% / 100%
mutants, bank all / control               96.7% / 100%              96.7% / 100%              --
coverage, lines and branches              100%                      100%                      100%
ECO cells added, removed, resized, moved  --                        --                        0, 0, 0, 0
ECO nets rerouted                         --                        --                        5 of at most 10
========================================  ========================  ========================  ======================

The bank's setup fell from +46.4 to +31.2 ps and its SLVT share rose from
9.0% to 13.7%, since the repair placed and sized around the spare groups.
The top's setup of +25.9 ps and its flat setup of +2.3 ps both sit on the AXI
output gate's enable from ``m_axi_arready`` (How the spares changed the
layouts). The top's tree has one tap buffer more than it uses:
``clk_tap_0_1`` drives no sink (``top_clock_1.2.rst`` names its net).

Not checked
-----------

``make front-proof``, ``make bank-proof`` and ``make model`` are not part of
``make signoff`` and did not run here. The top's routed report of the bank
ports (``make top-routed-report``) ran on the working build, whose layout is
the same; the clean build's port table from the threshold-swap stage is the
same file. The release runs ran beside each other and, for the bank's, beside
CI, so their times are longer than alone. A larger hold margin for the
scan paths between gated groups was not tried.

