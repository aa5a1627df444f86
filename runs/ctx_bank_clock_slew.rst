ctx_bank, clock-tree slew at the slow corner
============================================

The bank's constraints now limit the slew on clock paths to 60 ps with
``set_max_transition 60 -clock_path [all_clocks]`` in ``bank.sdc``, which both
modes source. The own check (``make checks-clock-slew``) follows the SDC's
source lines to that line and then holds every pin of the tree to 60 ps at
SS, TT and FF in both modes, where it used to bind at TT alone. Release 1.0
met 60 ps at TT by 1 ps and was 62.1 ps at SS, so we rebuilt the bank from
synthesis with the limit in place and changed the tree until it met the limit
at SS with some margin.

Until now the check read the sourced files after the file that sources
them, so a limit in ``bank.sdc`` came last and overrode the self-test's bad
input, whose file sources ``func.sdc`` and then sets 20 ps. It took 60 ps and
passed. It now reads each sourced file at its source line, so the last limit that the SDC
sets is the one that binds, and the bad input fails again in every corner of
the functional mode (6,088 of 6,700 pins over 20 ps at SS).

Release 1.0 against the limit
-----------------------------

The check ran on the release layout with the new ``bank.sdc`` and failed at SS
in both modes::

    bank_func_SS: FAIL clock_slew func SS: 62.1 ps worst at clkbuf_2_1__f_clk/A, 4 of 6680 pins over 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_slow.spef
    bank_shift_SS: FAIL clock_slew shift SS: 62.1 ps worst at clkbuf_2_1__f_clk/A, 4 of 6680 pins over 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_slow.spef

TT (59.0 ps) and FF (59.3 ps) passed. All four pins over the limit are on one
net of the free-running branch, ``clknet_leaf_0_clk``. The tree stage had
swapped its driver for a BUFx24, since the net spans 156 um. It carries eight
loads (the fill gate, three buffers of the port's gates and four balancing
buffers) on 179 um of routed wire. The driver's own edge was 28.7 ps, and the
five loads in the north-west, about 80 um from it, saw 55 to 62 ps. That is
the wire's resistance, not the driver. Every other pin of the tree was at
47.4 ps or less.

What the limit changes in the flow
----------------------------------

The SDC limit is read by every stage, not only by the check. The tree builder
takes its aim at the registers from ``set_max_transition -clock_path``, 46.2 ps
instead of the 37.5 ps that it drew from the libraries before, and placement
and repair ahead of the tree give a different layout at the tree's input
(33,317 components against 33,022). Release 1.0's tree therefore can't be rebuilt
as it was, and each change below was judged on a new layout.

With the SDC alone the tree took 291 buffers and the worst pin was 52.8 ps at
SS, on the level above the leaves of the root gate's branch. The free-running
net came out 155 um long again, but its routing happened to give 42 ps. With
the leaves held at 37.5 ps, the tree took 265 buffers, the free-running branch
had no long net, and the worst pin was 55.3 ps at
``clkbuf_leaf_22__06679_/A``. Its net, ``clknet_3_1__f__06679_``, is one of
ten on that level, each a BUFx12f that feeds 9 to 12 leaf buffers across 42
to 77 um. On this net the eleven leaf buffers are BUFx12f of about 2 fF each,
and with the wire the driver sees 39 to 45 fF. The driver's own edge was 50.7
ps, so this time the driver was too weak for its fanout.

Fix
---

- The tree builder gets ``-max_slew 37.5`` (``clock_leaf_slew``), so the
  registers keep the edges that release 1.0 gave them.
- The tree stage swaps the driver of any tree net that feeds more than eight
  leaf buffers for a BUFx16f (``clock_leaf_fanout``,
  ``clock_leaf_feed_buffer``). In the final build that took exactly the ten
  nets above the root gate's leaves. The long-net rule then swapped one net
  (``clknet_2_0_0__06679_``, 101.8 um) for a BUFx24, as before.

Both values and their reasons are in ``flow/ctx_bank/settings.tcl``. The
buffer list was tried with BUFx16f added as well. The tree builder then made a
new tree with 312 buffers and 54.0 ps, so the list stays as it was.

Results
-------

Worst clock-tree pin, from the own check on each routed layout. The functional
and shift modes gave the same figures on every layout.

==============================  ==========  ==========  ==========  ==========
Layout                          SS (ps)     TT (ps)     FF (ps)     Tree pins
==============================  ==========  ==========  ==========  ==========
release 1.0                     62.1        59.0        59.3        6,680
SDC limit alone                 52.8        45.6        43.1        6,752
leaves at 37.5 ps               55.3        44.1        39.9        6,700
final                           49.7        41.7        39.6        6,700
==============================  ==========  ==========  ==========  ==========

The final check::

    PASS clock_slew func SS: 49.7 ps worst at clkbuf_leaf_22__06679_/A, 6700 pins, 6138 sinks, limit 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_slow.spef
    PASS clock_slew shift SS: 49.7 ps worst at clkbuf_leaf_22__06679_/A, 6700 pins, 6138 sinks, limit 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_slow.spef
    PASS clock_slew: all 6 sessions within their limits

The final layout against release 1.0 (sign-off's slack, electrical and clocks
groups, and the own SLVT check):

=========================================  ==============  ==============  ==========
Figure                                     Release 1.0     Final           Limit
=========================================  ==============  ==============  ==========
setup, func SS                             +26.9 ps        +46.4 ps        0
hold, func FF                              +14.7 ps        +13.1 ps        0
insertion at SS (mean)                     183.0 ps        182.4 ps        200 ps
insertion at FF (mean)                     --              116.1 ps
port registers from the mean, SS           13.3 ps         8.2 ps          30 ps
register clock pins at TT                  --              28.4 ps         60 ps
clock buffers (tree, SRAM buffers)         255 (250, 5)    265 (260, 5)
BUFx16f / BUFx24 among them                16 / 2          26 / 1
SLVT share                                 10.1%           9.0%            25%
die area                                   20,281 um2      20,281 um2
=========================================  ==============  ==============  ==========

The electrical group passed at every corner and mode (worst data slew 245 ps
at SS against the libraries' 320 ps), and so did every slack item. Port
budget version 2 and the RTL are unchanged.

Not run
-------

Only the slack, electrical and clocks groups of sign-off ran on the final
layout, so the whole run (DRC, LVS, the grid, IR drop, power, the bench on
the netlist) is still to be done. Of ``make checks-selftest`` only the clock-slew
case ran, with the changed check. The top was not rebuilt on the new bank
views, so flat timing, idle power and the top's clock-slew check were not
run against them. The 1.0 figures in the second table are those of
``release_1.0.rst``, except the clock buffers, which come from a rebuild of
that commit that gave the same tree and the same check lines. Release 1.0's
insertion at FF was not measured here. The
free-running branch can again come out with a long net whose far loads are
slow through the wire alone, as in release 1.0. The rules of the tree stage
only upsize drivers, which would not mend it, and only the check would catch
it.
