Release 1.3
===========

Release 1.3 is commit 6863c25. It carries release 1.2.1's fix in the RTL,
where an AXI read beat with RRESP = EXOKAY is registered as DECERR for the
banks, and plans the spine's long wires by bus class (the specification's
Spine wires section, ``spine_1.3.rst``). The bank's RTL, constraints and
flow inputs are release 1.2's, and its synthesized netlist, final DEF and
GDS came out the same bytes. The first build of this release, the candidate
at 04f4d17 (``release_1.3_candidate.rst``), failed the project's clock-slew
check at the trunk's centre buffer and was not released. Against it,
release 1.3 moves the clock entry's rows halfway down the middle channel,
keeps the clock alignment within the tree's 12 levels, lets a line's
farthest sinks hang on a station just past them, and takes a planned
repeater whose wire leaves a sink over 280 ps of slew to SLVT after routing
(runs W to AB of ``spine_1.3.rst``).

Commit 6863c25 was checked out afresh with an empty build folder. Both
levels were built from the checkout to GDS at its parent, bad656d, whose
flow, RTL and constraints are the same (6863c25 adds the top's sign-off
record only), and ``make signoff SIGNOFF_FLAGS=--release`` then ran at
6863c25 in the same folder: both levels' whole sign-off with the release
bars, the views, the spares' reach, the project's own checks, the hand-off
package and the power figures. The top's record (``signoff.csv``) was
written by a working sign-off run on a build whose top DEF and GDS are the
same bytes; that run's ``levels`` check failed only because its bank
report came from an older working build.

Verdicts
--------

====================================  ======================================================  ==========
Run                                   Verdict                                                 Time
====================================  ======================================================  ==========
bank's sign-off                       SIGNOFF PASS, 29 checks, release bars, record matched   796 s
top's sign-off, recording (working)   SIGNOFF FAIL only on ``levels`` (older bank report)     --
top's sign-off                        SIGNOFF PASS, 30 checks, release bars, record matched   2,343 s
views, spares' reach                  built                                                   16 s
own checks                            every check passes                                      482 s
hand-off, power figures               built                                                   125 s
DRC, seeds 25 and 26                  PASS, 3 of 3 items each                                 6,131 and
                                                                                              6,110 s
CI steps at 3add7db, fresh clone      6 passed, 0 failed (see below)                          --
====================================  ======================================================  ==========

The CI steps (``make test``) ran in a fresh clone of 3add7db, whose flow,
RTL and constraints are 6863c25's, with an empty ``HOME``. A first run under
a cleared environment lacked the kit's path, so its three layout and proof
steps stopped at synthesis; they passed when run again in the same clone
with the machine's environment. The lock, the function checks of both levels
with coverage and mutants passed in the first run.

From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    8 passed, 0 failed
    PASS flat_timing: setup 44.3 ps, hold 4.7 ps, worst bank port 17.7 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS ir_drop_sum: 1.775% on VSS, bank plus top (limit 3.0%)
    PASS slvt_share: 13.69% SLVT at bank, the highest level (limit 25.0%)
    PASS idle_power: idle 7.149 mW is 9.0% of full-load 79.379 mW in standard cells, SRAMs left out (limit 15.0%)
    PASS clock_slew func SS: 55.2 ps worst at clkbuf_leaf_2_clk_tap_1_1_net/A, 11318 pins, 8520 sinks, limit 60 ps (set_max_transition -clock_path in func.sdc), parasitics read from top.spef
    PASS scan_chains thermal_ctx: 131 chains, longest 448 flops (chain 0), shortest 426, 57576 flops on chains, 8512 of them in this netlist (limit 500 a chain), 52 spare flops left out
    PASS spares: thermal_ctx, 52 groups within 48 um of every cell and 30 um of every register of u_front u_axi u_merge
    PASS checks: every own check passed

The clean build's DEF and GDS are the same bytes as those of the working
run AB (``spine_1.3.rst``), so the DRC draws, the clock report and the
pictures taken on the working layout hold for the release::

    bank synth/ctx_bank.v   2a09207a95c21d8ea7d495e40953c92a (release 1.2: the same)
    bank 12_final.def       db4ded12d1c21db36d2d27f13508f174 (release 1.2: the same)
    bank ctx_bank.gds       8240847b27717604f61ef21aaca9fd8a (release 1.2: the same)
    top synth/thermal_ctx.v 94f043df84c297d7c68a396a2099b984 (candidate: the same)
    top 12_final.def        f6dc6eaa495441ca04be9e8f209e70cd
    top thermal_ctx.gds     cb2ead5e511cf1c1b0c0dd41bf1bbf9c

Two more DRC runs with their own draws (``signoff run
signoff/thermal_ctx.toml --only drc --seed 25`` and ``--seed 26``, each with
its own ``--out``) ran on the working build's GDS (the MD5 above) and passed
with no marker outside the rules that stock blocks break.
``scripts/drc_windows.py`` counts the union with the release run's draw and
lists the windows over the clock entry's rows, now halfway down the middle
channel (x 361.6 to 369.8 um, y 241.6 to 242.8 um)::

    build/top/signoff (release run): 459 windows on 457 places, 457 of them not in the runs before
    build/top/drc_seed25: 459 windows on 456 places, 221 of them not in the runs before
    build/top/drc_seed26: 459 windows on 454 places, 167 of them not in the runs before
    together: at least 845 of the die's 2294 windows (36.8%)
    window (36, 24) at 355.9 to 365.7 um, 234.3 to 244.1 um: not checked
    window (37, 24) at 365.7 to 375.6 um, 234.3 to 244.1 um: not checked

No draw checked the two windows over the entry's rows in their new place.
The rows are built as in releases 1.1 and 1.2, whose rows at the channel's
north end two seeds checked clean, but this place was not checked.

Threshold swaps after routing
-----------------------------

The post-route stage swapped four planned fill repeaters at the station at
365.7 um to SLVT, for slew, and none for setup. Each drives a 150 um fill
stage west with its legs to column 1's fill pins, and its far end, the next
repeater's input at 215.7 um, read over 280 ps at SS on the flow's
extraction::

    spine slew: spine_fill_0_1712 to SLVT, 290.3 ps at spine_fill_-1_1713/A
    spine slew: spine_fill_0_1744 to SLVT, 311.2 ps at spine_fill_-1_1745/A
    spine slew: spine_fill_0_1928 to SLVT, 281.9 ps at spine_fill_-1_1929/A
    spine slew: spine_fill_0_672 to SLVT, 287.8 ps at spine_fill_-1_673/A

Without the swaps sign-off read 323.6 ps at ``spine_fill_-1_1745/A``,
against the cell's 320 ps (run AA). The scan feedthroughs take no swap.

Releases side by side
---------------------

The 1.2 column is ``release_1.2.rst`` and ``top_clock_1.2.rst``; the 1.3
column is the runs above, sign-off's figures of the top (``signoff.csv``)
and ``top_clock_1.3.rst``. The top's mean arrival is given both as sign-off's
mean clock arrival at the top's registers and as the clock report's mean.

========================================  ========================  ==========================
Figure                                    Release 1.2 (8a6c1e6)     Release 1.3 (6863c25)
========================================  ========================  ==========================
bank setup SS / hold FF                   +31.2 / +13.9 ps          +31.2 / +13.9 ps
top setup SS / hold FF                    +25.9 / +3.9 ps           +46.6 / +7.4 ps
flat setup / hold, both levels            +2.3 / +2.6 ps            +44.3 / +4.7 ps
flat, worst bank port                     +19.8 ps                  +17.7 ps
planned repeaters / setup repair cells    0 / 12,982                4,995 / 2,722 (7,717)
top's global-route overflow               889                       31
top's cell area, spares included          5,557.7 um2               5,532.5 um2
top's side of the bank ports, worst       scan_in 678.1 of 690      scan_out 676.2 of 680
threshold swaps after routing             scan feedthroughs         four fill repeaters (slew)
top's levels from ``clk``                 12                        12
top's hold buffers                        1,127                     2,582
SLVT share, bank / top                    13.7% / 8.3%              13.7% / 10.2%
idle / full-load standard-cell power      6.98 / 78.67 mW (8.9%)    7.15 / 79.38 mW (9.0%)
top's own cells, idle / full load         3.63 / 7.38 mW            3.80 / 8.12 mW
tree's share of the top's idle power      1.77 of 3.63 mW           2.01 of 3.80 mW
drop, top / bank + top                    1.67% / 1.77%             1.67% / 1.78%
top's mean clock arrival SS, sign-off     370.3 ps                  362.8 ps
top's mean clock arrival SS, report       372.3 ps                  369.1 ps
clock-tree slew at SS, bank / top         56.6 / 58.2 ps            56.6 / 55.2 ps
port registers from the mean, top         14.5 ps                   15.9 ps
scan chains, longest bank / top           439 / 448 flops           439 / 448 flops
spare cells, bank / top (ties apart)      468 / 600                 468 / 624
spares and ties per function cell         1.60% / 1.96%             1.60% / 2.28%
cells at synthesis, top                   17,054                    17,108
mutants, top all / control                100% / 95%                100% / 100%
DRC markers, bank / top                   0 / 0                     0 / 0
========================================  ========================  ==========================

Targets of release 1.3
----------------------

Met: the planned repeaters and the setup repair's cells together (7,717,
within the plan's ceiling of 8,140 and the first plan's 7,972, and under
10,385); the top's cell area (5,532.5 um2); the global route's overflow (31
tracks over the reserve, all with free tracks); the margins (sign-off setup
+46.6 ps and hold +7.4 ps, flat +44.3 / +4.7 ps); the scan feedthroughs within
budget version 2 with no swap after routing; and every target that release
1.2 met, with SIGNOFF PASS at both levels and every own check.

Missed, each listed in the README with what limits it:

- The top's own standard-cell power at TT: 3.80 / 8.12 mW at idle and full
  load, against at most 3.63 mW and below 7.38 mW. The tree draws 2.01 mW of
  the 3.80 mW at idle (release 1.2: 1.77 of 3.63), with 1,205 clock buffers
  against 1,150 at the lower placement density; at full load the planned
  fill repeaters toggle with every fill beat, and the hold buffers rose to
  2,582 with the 12 ps margin. No attempt aimed at power in this release.
- The spares and their ties are 2.28% of the top's function cells against
  the specification's 2%: 52 groups at the lower placement density, beside
  29,653 function cells, fewer than release 1.2's now that the repair's
  cells are fewer.
- The two targets that release 1.1 left open: the top's mean insertion at SS
  (362.8 ps by sign-off, 369.1 ps by the clock report, against 340 ps) and
  its own idle power (3.80 mW against 3.0 mW). They were not reworked.
