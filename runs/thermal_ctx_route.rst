thermal_ctx, clock tree, routing and sign-off
=============================================

.. image:: thermal_ctx_route.png

The top was taken from its placement through the clock tree, repair at the
slow and fast corners, global and detailed routing, fill and the GDS merge
(``make top-final top-gds top-routed-report``), at 4 threads, with the bank's
routed views. Those views moved some pins of the bank's abstract by 0.072 um
against the top's own stand-in views, so the top was placed again from its
floorplan. The stages from the floorplan to the GDS take about six minutes.
Detailed routing itself takes 14 to 22 seconds and ends with no violation.

There were three routed runs. Run 1 was the first route. Run 2 put back a
buffer at one bare port and was judged by the whole sign-off run, whose
design rule check ran again on its own afterwards. Run 3 widened the via
stacks into the banks for the drop, and it also took the bank's views that
the bank's flow wrote again during the work. Its timing was read by our own
extraction and by the sign-off timing checks, and its drop by the sign-off
drop check. The tables below are run 3 unless they say otherwise.

Clock tree
----------

The tree builder starts at the ``clk`` pin on the west edge and runs a trunk
of four buffers along the spine to about 337 um, near the die's middle at
366 um, and branches from there (run 2). In run 3 it has 1,105 buffers (SLVT)
and up to 17 levels on the gated branches. The bank clock pins are sinks like
the registers, and the builder feeds them earlier by the insertion that the
bank's view gives in its clock tree path tables. We read that insertion as the
midpoint of the view's earliest and latest register (163 to 164 ps at SS, 111
ps at FF, at the slew that each pin sees) and add it to the pin's arrival:

=====================================  ===============  ===============
On extracted wires, run 3              SS               FF
=====================================  ===============  ===============
mean arrival at the top's registers    422.3 ps         281.2 ps
arrival at the bank clock pins         233.9 to 252.3   161.5 to 176.4
banks' registers against the top's     -25.3 to -6.0    -9.1 to +6.2
=====================================  ===============  ===============

Sign-off puts the port registers of run 3 within 11.3 ps of their mean at SS
(438.3 ps, limit 50 ps) and 7.5 ps at FF, and the worst clock pin slew at
26.3 ps at TT (limit 60 ps). In run 2 these were 13.7 ps and 34.2 ps.

The insertion is large for a 1 ns clock. Each gated branch adds a clock gate
and its own small tree, and the ungated branches are padded to match. The 5%
derates on over 400 ps of latency cost about 45 ps at every port register,
because a port's outside delay is read against the mean arrival and the
register's own latency is derated. Hold repair pays that with about 5,600
buffers after the tree and 2,200 more on the global routes. Before repair the
worst hold misses were at the ``m_axi_rdata`` input registers and at scan
inputs of the top's flops.

Crosstalk buffering
-------------------

At the first global route, electrical repair buffered 11,641 nets, almost all
of them nets into or over the banks that it judged open to switching
neighbours (RSZ-9972, 10,160 nets). No limit of the sign-off asks for that. We
turned that repair off in the layout tool's settings, and it then buffered 28 nets:

=================================  ===========  ===========
Global route, after repair         before       after
=================================  ===========  ===========
buffers from electrical repair     11,641       28
overflow (tracks, over reserve)    137          81
setup WNS (global-route estimate)  +8.7 ps      +4.9 ps
hold WNS                           +14.8 ps     +15.0 ps
=================================  ===========  ===========

Port buffer
-----------

The first sign-off run of the timing and layout groups failed one item::

    FAIL  electrical   12 of 13 items passed, 839 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_rvalid

Setup repair after the tree had taken out the buffer that ``buffer_ports``
put behind ``m_axi_rvalid``, whose net then reached an OR2 and an inverter.
The repair stages behind the tree now put a buffer back at any port that
does not meet a single buffer, inverter or tie cell, and the next run passed
13 of 13.

Drop
----

Run 2 was fed at the modelled bumps, with each bank drawing 35.52 mW (the
bank's own sign-off run) on top of the top's 6.5 mW. The top's share of the
drop is 2.0%, and it was missed by far::

    FAIL  ir           0 of 2 items passed, 1055 s
            fail drop/VDD: 3.4334 % (at most 2), 24 mV at u_bank7 (642.204, 241.806)
            fail drop/VSS: 3.8443 % (at most 2), 26.9 mV at u_bank2 (457.914, 60.48)

Without the banks' power, which a run without their own figure leaves out,
the same layout read 0.46% and 0.40%. The banks' current enters at their M6
straps through the via stacks under the M9 straps, and those stacks had four
cuts a row, to leave M7 tracks over the banks free. Run 3 makes each stack as
wide as its M9 strap::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.527 % (at most 2), 17.7 mV at u_bank3 (642.204, 60.864)
            fail drop/VSS: 2.8356 % (at most 2), 19.8 mV at u_bank2 (457.914, 60.48)

The worst points are still inside the banks of the lower row, 60 um from
their port edges. We have not yet found how the remaining drop divides
between the M9 straps, the stacks and the bank's own M6 straps. A closer bump
pitch over the banks or wider M9 straps are the next candidates.

Design rules
------------

The whole run's design rule check was stopped with the run, so it ran again
on its own on run 2's GDS, over 459 of the die's 2,294 windows::

    FAIL  drc          3 of 4 items passed, 2198 s
            fail rule/V7.M7.EN.1: 103 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (302.16, 165.89) in thermal_ctx, (297.84, 165.89) in thermal_ctx, (293.52, 165.89) in thermal_ctx and 100 more; stock blocks have none

Every marker lies in the spine, on the via stacks from its M5 straps (every
4.32 um) up to the M8 mesh. The power grid generator sizes the M7 pad of the
M7 to M8 via to the cut array itself (``ENCLOSURE 0 0 11 43`` in the via's
definition), so the end cuts of each array have no M7 around them. Dropping
``-min_width_layers`` from that connection gave the same via definition. It
is not fixed, and the whole die likely holds about five times as many.

Results
-------

=======================================  ==============  ==============  ==============
Figure                                   run 1           run 2           run 3
=======================================  ==============  ==============  ==============
cells, without taps and fill             38,538          38,560          38,979
RVT / LVT / SLVT (%)                     74.4/5.3/20.3   74.5/5.2/20.3   74.6/6.3/19.2
cell area (um2)                          5,731           5,731           5,812
global route overflow (tracks)           81              80              89
router violations                        0               0               0
setup WNS, SS, sign-off                  +49.3 ps        +54.1 ps        +32.3 ps
hold WNS, FF, sign-off                   +12.8 ps        +13.1 ps        +11.7 ps
setup / hold, own extraction             +43.9 / +12.3   +57.6 / +12.7   +46.1 / +9.6
TNS (setup and hold)                     0               0               0
drop VDD / VSS with the banks' power     --              3.43 / 3.84%    2.53 / 2.84%
=======================================  ==============  ==============  ==============

The overflow is that over the router's reserve, and no gcell edge was over its
real capacity. The worst setup path at SS in run 2 is ``m_axi_rvalid`` into
``u_axi.fill_valid``, and the worst hold path at FF a scan path in
``u_merge``.

Bank ports
----------

Each entry is the time that the top's side of the path takes, then the setup
slack with the bank's routed view, in ps, at SS on extracted wires of run 3.
Times count from the mean arrival at the top's registers. At an input the
top's side is the arrival at the bank pin, and at an output the rest of the
cycle after the pin. The bank's constraints leave 600 ps outside the bank.

======  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank      request   req cred   response   rsp cred       read    ar cred       fill     config      reset    scan in   scan out
======  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank0   326 / 402  100 / 546  474 / 246  355 / 396  532 / 235  550 / 214  625 / 102  419 / 367  162 / 490  622 / 137  582 / 154
bank1   251 / 428   72 / 607  346 / 386  171 / 584  424 / 365  360 / 391  558 / 145  338 / 430  148 / 500   678 / 53   664 / 65
bank2   271 / 446  111 / 544  548 / 174  375 / 358  184 / 613  164 / 618  409 / 313  503 / 252  153 / 481   702 / 46   687 / 77
bank3   538 / 151  299 / 377  610 / 122  493 / 241  334 / 384  385 / 383  368 / 350  610 / 153  371 / 266  574 / 128  586 / 116
bank4   332 / 368  105 / 535  495 / 240  326 / 429  537 / 194  455 / 320  621 / 107  419 / 367  170 / 466  615 / 145  585 / 168
bank5   249 / 436   72 / 603  343 / 377  199 / 540  415 / 356  432 / 333  565 / 148  368 / 403  143 / 508   686 / 59   653 / 72
bank6   288 / 422  109 / 558  570 / 162  431 / 295  190 / 611  172 / 602  418 / 291  478 / 279  187 / 439   653 / 56   649 / 82
bank7   558 / 160  384 / 281  580 / 155  423 / 303  366 / 380  353 / 424  369 / 338  607 / 148  335 / 302  602 / 125  600 / 103
======  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========

Every port meets setup, but a few take more than their 600 ps on the top's
side, and these are the figures for the budget revision. The fill bus takes
625 and 621 ps to ``u_bank0`` and ``u_bank4``, at the far end from the fill
register. The response of ``u_bank3`` takes 610 ps, and the configuration bus
610 and 607 ps to ``u_bank3`` and ``u_bank7``. The scan ports take 574 to
702 ps, most to the banks of the second and third columns, whose chains run to
the east edge. The two banks of a column part by up to 95 ps (the credit of
``u_bank3`` and ``u_bank7``, 299 and 384 ps). The least slack is 46 ps, at
the scan inputs of ``u_bank2``.

Sign-off
--------

The whole run (``signoff run signoff/thermal_ctx.toml``) judged run 2. It was
stopped after 38 minutes, in its design rule check and mutant runs, which
would have taken over two hours more at the pace they had while other runs
shared the machine. The checks that it finished:

===================================  ======  ============================================
Checks                               Result  Figure or cause
===================================  ======  ============================================
lock, design, size, rtl, equiv       pass
bench, coverage, crossings           pass
placement, macros, grid, power       pass    6.5 mW for the top's own cells
lvs, parasitics, corners, sdc        pass
slack                                pass    +54.1 ps setup (SS), +13.1 ps hold (FF)
clocks                               pass    port registers within 13.7 ps of the mean
electrical, constrained, exceptions  pass
structure                            fail    tied ``m_axi_araddr[5:0]`` and unread
                                             ``m_axi_rlast``, now listed with reasons
gatesim                              fail    20 of 20 runs, see below
===================================  ======  ============================================

A second run of structure, routing, drc, levels and goals on the same layout
passed structure (7 of 7, with the two lists) and routing (6 of 6), failed
drc as above, and failed levels, because the bank's views had been written
again and no whole run of the bank had judged its new GDS yet. The goals need
the bench's figures and can be read only in a whole run.

Every gate-level run fails on an assertion of ``bank_port``
(``rtl/bank_port.sv`` line 308) in the first or second cycle, from the all-ones
start and from one of three random starts. The assertions are enabled by the
bank's ``rst_n``, which in the top comes from the reset pipeline and is
itself random until the pin's reset has passed it, so they judge a bank
whose state was never reset. The bank's own gate-level runs, which drive
``rst_n`` straight from the bench, pass.

Run 3 passed the sign-off timing checks: slack (36 of 36, +32.3 ps setup at
SS and +11.7 ps hold at FF), clocks (10 of 10) and electrical (13 of 13). The
first electrical run of run 3 failed slew at TT on 62 bank input pins (up to
353 ps against 185 ps), because the top's copy of the bank's typical view
was still that of the earlier bank, and only the early sign-off target
refreshed it. The GDS now takes every view of the bank, and with the new
typical view the check passed.

Not checked
-----------

Run 3 has not had a whole sign-off run. Its timing rests on our extraction
and the sign-off timing checks listed above, and its design rules on run 2's
check, whose only failing rule lies in the spine's grid that run 3 kept. The
design rule check covered a fifth of the die. Timing is read with the bank's
Liberty views, not flat with the bank's netlist and parasitics, and the
bank's SRAMs have typical views only, so the bank port slacks are estimates.
The mutants of the top did not finish in the whole run.

Whole run on the final layout
-----------------------------

After the bank passed its own whole run at bf58252, the top's whole run was
started from a clean checkout of ff452c8 on run 3's layout. The bank port's
assertions no longer stop the gate-level runs, so that pending row is gone.
At the time of writing, every check that had ended passed except the drop::

    PASS  gatesim      24 of 25 items passed, 434 s   (the 25th: the stale pending row)
    PASS  lvs          7 of 7 items passed, 672 s
    PASS  slack        36 of 36 items passed, 880 s
    PASS  clocks       10 of 10 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  power        3 of 3 items passed, 1396 s
    OPEN  ir           0 of 2 items passed, 1904 s
            fail drop/VDD: 2.5273 % (at most 2), 17.7 mV at u_bank3 (642.204, 60.864)
            fail drop/VSS: 2.8359 % (at most 2), 19.9 mV at u_bank2 (457.914, 60.48)

The run then ended::

    PASS  routing      6 of 6 items passed, 2208 s
    FAIL  drc          3 of 6 items passed, 2674 s
            fail rule/M7.W.2: 706 of 'Max. horizontal width of M7 : 640nm' at (385.98, 78.14) ...
            fail rule/V6.S.1-2-3: 7331 of 'Min. spacing between V6 : 45nm' at (385.50, 86.78) ...
            fail rule/V7.M7.EN.1: 102 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL thermal_ctx (not signed off): 25 passed; failed: gatesim, drc, record; open: ir, levels

The gate-level item failed only on its stale pending row, and record only
because the top has no recorded row. The deck ran on 459 of the die's 2,294
windows, other than those of the earlier check, and found two more rules
broken in the grid's via stacks of the spine. The levels check failed
because the top merged its own copy of the bank's GDS, written before the
bank's passing run. The next run takes the views of that passing run, widens
the via pitch and the M7 pads of the stacks, and looks again at the drop.
