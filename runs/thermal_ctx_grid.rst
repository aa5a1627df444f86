thermal_ctx, power grid for the drop share and the via rules
============================================================

.. image:: thermal_ctx_grid.png

The top's whole run at ff452c8 (``thermal_ctx_route``, run 3) failed its
share of the static drop, 2.53% on VDD and 2.84% on VSS against 2.0%, and
three DRC rules in the grid's vias. This run rebuilt the grid and took the top
again from its floorplan to GDS (``make top-gds``, run 4, at 494b182) with the
same RTL, constraints and bank views.

Cause of the drop
-----------------

The drop check draws a bank's whole current (35.52 mW) at the middle of each
of its 27 M6 supply pins of each net. A pin is a 0.288 um strap with about
1.3 ohm per um, and the nearest via stack of the first grid stood 5.6 um from
the middle of ``u_bank3``, so each strap's 1.9 mA crossed about 7 ohm of M6.
The current then crowded onto the two M9 straps beside the middle and the M8
straps that feed them. The layout tool's own drop analysis spreads a macro's
current over its pins and read 0.79% on the same grid, which is why the flow
never saw the miss.

We analysed the grid alone, with the banks as the only load, in scratch runs
of the solver that sign-off uses, with the kit's layer resistances. They were
not kept. On the first grid they gave 17.65 mV at ``u_bank3``, within 0.04 mV
of the whole run. Setting one part's resistance to nearly zero at a time
showed where the drop lay: with ideal M6 pins it fell to 0.17%, with ideal M8
and M9 straps to 1.12%, and with ideal vias only to 2.35%.

=====================================================  =========  =========
Grid, banks alone (scratch runs)                       VDD        VSS
=====================================================  =========  =========
first grid, 1.6 um M9 every 12.5 um, bumps on one      2.52%      --
strap
M9 pairs every 12.288 um, one pair astride every       2.11%      2.52%
bank's middle
and stacks of at most six cut columns (M7 width)       2.45%      2.88%
and M9 straps of 2.0 um                                2.36%      2.75%
M9 pairs every 6.144 um                                2.05%      2.36%
and M8 over the banks in every gap                     1.74%      1.90%
and each bump feeding every strap under its pad        1.50%      1.69%
as built: 1.96 um M9, bump map centred on the die      1.61%      1.67%
=====================================================  =========  =========

Changes
-------

- M9 straps of 1.96 um in VDD and VSS pairs every 6.144 um, a thirtieth of
  the bank step, so that one pair stands astride the middle of every bank
  (M9 may be at most 2.0 um wide and 1.0 um from its neighbour).
- M8 straps over the banks in every gap between the bank's M6 supply pairs,
  the nets in turn, where the first grid used one gap in three.
- Stacks into the banks with at most six columns of square cuts. The first
  grid's full-width stacks gave M7 pads 1.6 um across (M7.W.2 allows 640 nm),
  and the kit's bar cuts for wide straps stood 34 nm apart (V6.S.1-2-3 asks
  45 nm).
- Spine stacks from M5 to M8 keep the M7 pad at the M5 strap's width, so that
  it encloses the V7 column at both ends (V7.M7.EN.1).
- The bump map became a checkerboard centred on the die, 50 um per rail with
  the VSS bumps 25 um off in x and y. A bump is a 16 um pad that joins every
  M9 strap of its net wholly under it, two or three with the new pitch, and
  feeds each at three points 6 um apart. ``scripts/bump_sources.py`` writes
  the 612 VDD and 480 VSS points from the grid's DEF.

Before the whole run, windows of the new grid alone (no cells or signal
wires) over a bank's middle, a bank's edge at the spine and the spine itself
were checked with the kit's DRC deck in scratch runs. They showed none of the
three rules and no new rule on M5 to M9 or V5 to V8 away from the window
edges. That missed V7.M7.EN.1 at the spine stacks, which the same rule found
on a clip of the routed GDS (see below), so a grid-only window is no proof
for that rule.

Results
-------

Run 4 (494b182) rebuilt the top from its floorplan, about two minutes at
eight threads. Its first whole sign-off passed the drop and the rules at the
bank stacks, but still found 104 V7.M7.EN.1 markers at the spine's stacks:
the kit's M8_M7 via rule gives the M7 pad no enclosure, so the V7 column ended
flush with the pad whatever its width setting. Run 5 (dc279be) adds 11 nm of
M7 at both ends of each such pad in ``pdn.tcl`` (1,685 stacks). The rule's own
lines, run on a clip of the routed GDS around (305, 167) um, found 12 markers
on run 4 and none on run 5. That run of sign-off also failed on the pending
rows for the drop, DRC and record, which it had read before they were
removed.

The second whole run on run 5, with the pending list empty, ended SIGNOFF
PASS (29 checks passed; frozen, antenna, rebuilt, faults and record not
applicable) and wrote the top's figures to ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 1490 s
            note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 480 points of power.sources
    PASS  drc          3 of 3 items passed, 2242 s
            note: the deck ran on 459 of the die's 2294 windows; --seed draws others
    SIGNOFF PASS thermal_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ====================  =========================
Sign-off                       run 3 (ff452c8)       run 5 (dc279be)
=============================  ====================  =========================
setup at SS                    +32.3 ps              +41.8 ps
hold at FF                     +11.7 ps              +11.4 ps
drop VDD, top share            2.53% (17.7 mV)       1.60% (11.2 mV, u_bank3)
drop VSS, top share            2.84% (19.8 mV)       1.67% (11.7 mV, u_bank6)
drop with the bank's share     2.99% (VSS)           1.83% (VSS)
DRC                            8,139 in 3 rules      none
cell area of the top           5,812 um2             5,895 um2
wire length                    --                    970,390 um
=============================  ====================  =========================

The router ends with no violation, and global routing with 53 tracks of
overflow over the adjusted capacity, none over the real one. The drop sum
is from ``make checks-ir`` (bank 0.137% VDD, 0.155% VSS).

Unchecked
---------

The DRC check judged 459 of the die's 2,294 windows, as in every whole run.
The scratch DRC windows and the drop analyses of the grid alone were not
kept. The routed picture above draws no supply layers.
