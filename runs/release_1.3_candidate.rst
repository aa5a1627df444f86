Release 1.3 candidate
=====================

Commit 04f4d17 was built and signed off as release 1.3, and it is not
released: the project's own check of the clock-tree slew fails at one pin of
the top, ``clk_centre/A``, at 62.0 ps against 60 ps. Releases 1.2 and 1.2.1
(8a6c1e6) stay the current releases. The candidate carries release 1.2.1's
fix in the RTL, where EXOKAY is registered as DECERR for the banks, and plans
the spine's long wires by bus class (the specification's Spine wires
section, ``spine_1.3.rst``). The bank's RTL, constraints and flow inputs are
release 1.2's, and its synthesized netlist, final DEF and GDS came out the
same bytes.

Commit ddd9694 was checked out afresh with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the checkout to
GDS and signed off the bank with the release bars, its record matched. The
top's sign-off would have failed its record check, since the top's figures
had moved with the new layout, so the run was stopped there. A working
sign-off run on that clean build recorded the top's figures
(``signoff.csv``, committed as 04f4d17, which changes no input of the
build), and the steps from the top's sign-off on ran at 04f4d17 in the same
build folder: the top's whole sign-off with the release bars, the views, the
spares' reach, the project's own checks, the hand-off package and the power
figures. CI (``.ci/run`` in another fresh clone, with an empty ``HOME``)
passed at d1cb8c4, whose flow and RTL are those of 04f4d17.

Verdicts
--------

====================================  ======================================================  ==========
Run                                   Verdict                                                 Time
====================================  ======================================================  ==========
bank's sign-off, at ddd9694           SIGNOFF PASS, 29 checks, release bars, record matched   1,020 s
top's sign-off, recording             SIGNOFF PASS, 29 checks (record not applicable)         --
top's sign-off, at 04f4d17            SIGNOFF PASS, 30 checks, release bars, record matched   2,224 s
views, spares' reach                  built                                                   20 s
own checks                            every check passes but the top's clock-tree slew        532 s
hand-off, power figures               built                                                   137 s
CI at d1cb8c4                         6 passed, 0 failed                                      1,104 s
DRC, seeds 23 and 24                  PASS, 3 of 3 items each                                 6,462 and
                                                                                              6,352 s
====================================  ======================================================  ==========

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing: setup 19.5 ps, hold 7.8 ps, worst bank port 24.6 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS ir_drop_sum: 1.774% on VSS, bank plus top (limit 3.0%)
    PASS slvt_share: 13.69% SLVT at bank, the highest level (limit 25.0%)
    PASS idle_power: idle 7.143 mW is 9.0% of full-load 79.331 mW in standard cells, SRAMs left out (limit 15.0%)
    FAIL clock_slew func SS: 62.0 ps worst at clk_centre/A, 1 of 10948 pins over 60 ps (set_max_transition -clock_path in func.sdc), parasitics read from top.spef
    PASS scan_chains thermal_ctx: 131 chains, longest 448 flops (chain 0), shortest 426, 57576 flops on chains, 8512 of them in this netlist (limit 500 a chain), 55 spare flops left out
    PASS spares: thermal_ctx, 55 groups within 48 um of every cell and 30 um of every register of u_front u_axi u_merge

The clean build's top DEF and GDS are the same bytes as those of the
working run V (``spine_1.3.rst``), so the DRC draws and the pictures taken on
the working layout hold for the candidate::

    bank synth/ctx_bank.v   2a09207a95c21d8ea7d495e40953c92a (release 1.2: the same)
    bank 12_final.def       db4ded12d1c21db36d2d27f13508f174 (release 1.2: the same)
    bank ctx_bank.gds       8240847b27717604f61ef21aaca9fd8a (release 1.2: the same)
    top synth/thermal_ctx.v 94f043df84c297d7c68a396a2099b984
    top 12_final.def        db54173a257fcc553226f72898805539
    top thermal_ctx.gds     f4ab5da762899e1a78eee01d07cbdb5f

Two more DRC runs with their own draws (``signoff run
signoff/thermal_ctx.toml --only drc --seed 23`` and ``--seed 24``, each with
its own ``--out``) ran on that GDS and passed. With the whole run's draw they
cover at least 871 of the die's 2,294 windows. Of the two windows over the
clock entry's rows, seed 24 checked (36, 30) and no draw checked (37, 30).

What failed, and what else missed
---------------------------------

The clock entry's net runs from ``clk_entry`` in the rows at the north end of
the middle channel 150 um down to ``clk_centre`` in the spine's middle, at
x = 363.9 um. The spine's station at 365.7 um stands there with 1,134
repeaters, and the entry's slew at ``clk_centre/A`` rose from under 58.2 ps
in release 1.2 to 62.0 ps at SS, 60.9 at FF and 60.5 at TT, in both modes.
The plan's review named the hazard (W11 in the design review) and it was
judged minor. Sign-off's own clock checks pass, since its limit is the
libraries', not the constraints' 60 ps. A working run of the flow with the
stations half a stage east of the die's middle (outside the repository's
history) brought the slew at ``clk_centre/A`` to 60.0 ps at SS, 58.8 at FF
and 58.4 at TT, still failing at SS, so the entry's wire needs more than the
room around it, and that run was not carried further.

Three other targets of the release are missed:

- Flat setup across both levels is +19.5 ps against +20 ps. The path runs
  from ``rst_n`` on the west edge across the spine into a copy of the AXI
  output gate's enable on the east end, through the repair's chain of 14
  SLVT inverters. The reset is no planned class.
- The top's own power at TT is 3.79 mW at idle (release 1.2: 3.63 mW) and
  8.08 mW at full load (7.38 mW). The repeaters of the fill bus toggle at
  full load, the tree has more buffers at the lower placement density, and
  the hold buffers rose from 1,127 to 2,483 with the 12 ps hold margin.
- The spares and their ties are 2.45% of the top's function cells against
  the specification's 2%: five more groups at the lower density, and 4,000
  fewer repair cells.

Releases side by side
---------------------

The 1.2 column is ``release_1.2.rst`` and ``top_clock_1.2.rst``. The
candidate's figures are from the runs above and sign-off's figures of the
top (``signoff.csv``). The top's mean arrival is sign-off's mean clock
arrival at the top's registers at SS, for both columns (``make clock-report``
gave 372.3 ps for release 1.2 and was not run on the candidate).

========================================  ========================  ==========================
Figure                                    Release 1.2 (8a6c1e6)     Candidate 1.3 (04f4d17)
========================================  ========================  ==========================
bank setup SS / hold FF                   +31.2 / +13.9 ps          +31.2 / +13.9 ps
top setup SS / hold FF                    +25.9 / +3.9 ps           +43.2 / +9.6 ps
flat setup / hold, both levels            +2.3 / +2.6 ps            +19.5 / +7.8 ps
flat, worst bank port                     +19.8 ps                  +24.6 ps
planned repeaters / setup repair cells    0 / 12,982                4,842 / 2,719
top's global-route overflow               889                       19
top's cell area, spares included          5,557.7 um2               5,469.7 um2
top's side of the bank ports, worst       scan_in 678.1 of 690      scan_in 678.4 of 690
threshold swaps after routing             scan feedthroughs         none
top's hold buffers                        1,127                     2,483
SLVT share, bank / top                    13.7% / 8.3%              13.7% / 9.4%
idle / full-load standard-cell power      6.98 / 78.67 mW (8.9%)    7.14 / 79.33 mW (9.0%)
top's own cells, idle / full load         3.63 / 7.38 mW            3.79 / 8.08 mW
drop, top / bank + top                    1.67% / 1.77%             1.67% / 1.77%
top's mean clock arrival SS (sign-off)    370.3 ps                  369.1 ps
clock-tree slew at SS, bank / top         56.6 / 58.2 ps            56.6 / 62.0 ps
port registers from the mean, top         14.5 ps                   12.8 ps
scan chains, longest bank / top           439 / 448 flops           439 / 448 flops
spare cells, bank / top (ties apart)      468 / 600                 468 / 660
spares and ties per function cell         1.60% / 1.96%             1.60% / 2.45%
cells at synthesis, top                   17,054                    17,108
mutants, top all / control                100% / 95%                100% / 100%
DRC markers, bank / top                   0 / 0                     0 / 0
========================================  ========================  ==========================
