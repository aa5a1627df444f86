Bank port budget, revised once
==============================

The bank was first closed with 600 ps outside the bank at every port and a
hold-side delay of 0 (budget version 1). The top was routed on that bank, and
flat timing of both levels gave the slack at every port of the eight banks
(``flat_port_slack_1.csv``). This run revised the budget once from the top's
own per-bank port report of that routed run, closed the bank again on the
revised budget (version 2), rebuilt the top on the new bank's views, and
timed both levels flat again (``flat_port_slack_2.csv``). The derivation of
version 2 is in the specification's budget section, and both versions stay
in ``constraints/ctx_bank/``.

Runs: ``ctx_bank_route_5`` (the bank on version 2) and ``thermal_ctx_route_6``
(the top on that bank), both laid out with the flow at 8176179 and signed
off with the bench at 685b8bf.

The first try
-------------

A first draft of version 2 kept 30 ps of margin on every interface and gave
the scan inputs a hold-side delay of -20 ps. The bank then closed at +1.8 ps
in the flow's own timing (+3.6 ps at sign-off) and missed by 0.5 ps once its
repair margin was raised to 20 ps. The worst path ran from ``scan_in[6]``
through the port buffer and four hold buffers to the first scan flop::

    710.0  910.4 ^ input external delay
     59.9  972.1 ^ input585/Y (BUFx2_ASAP7_75t_R)
     47.7 1026.3 ^ hold1983/Y (BUFx2_ASAP7_75t_R)
     26.0 1052.3 ^ hold1984/Y (BUFx2_ASAP7_75t_R)
     25.3 1077.6 ^ hold1985/Y (BUFx2_ASAP7_75t_R)
     25.2 1103.0 ^ hold5993/Y (BUFx2_ASAP7_75t_R)
            1.8   slack (MET)

The scan inputs arrive latest at SS and earliest at FF of all the bank's
ports, so the hold buffers that the early arrival needs come out of the
setup side. They now keep 12 ps of margin on the setup side and 3 ps on the
hold side, and the bank closed with +24.8 ps at that port in the flow.

The top on the draft bank showed how far the top's side moves when it is
placed again: the read request, the configuration bus and the scan outputs
grew by 55 to 71 ps, and the request credit by 113 ps. The credits and the
reset got a wider margin of 120 ps, where the bank has room to spare. The
buses kept 30 ps, since a wider margin there would have come out of the
bank's tightest paths. The margin is not a bound on the top, which is closed
on the bank's timing views and not on its budget. The flat run is the check.

Sign-off
--------

Both whole runs passed, the bank's first, then the top's on the views of that
bank (``signoff run -j 6 signoff/ctx_bank.toml --record`` and ``signoff run
-j 7 signoff/thermal_ctx.toml --record``, 23 and 61 minutes, the second
beside two more DRC draws)::

    PASS  slack        36 of 36 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 1210 s
            note: survivor 6 (all): rtl/ctx_bank.sv:302: 'inflight != 2'd0' stuck at 1 in 'walker_busy | (inflight != 2'd0)', in the logic of u_port.core_busy
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ctx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed
            note: the deck ran on 459 of the die's 2294 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS thermal_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================  ===========
Figure (sign-off)                      Version 1 (a9e9ced)   Version 2             Limit
=====================================  ====================  ====================  ===========
bank setup, SS                         +37.8 ps              +26.9 ps              0
bank hold, FF                          +14.0 ps              +14.7 ps              0
bank insertion at SS (mean)            189.5 ps              183.0 ps              200 ps
bank port registers from the mean      12.7 ps               13.3 ps               30 ps
bank die area                          20,281 um2            20,281 um2            20,300 um2
bank mutants, all / control            93.3% / 100%          96.7% / 100%          85% / 70%
top setup, SS                          +41.8 ps              +47.8 ps              0
top hold, FF                           +11.4 ps              +12.4 ps              0
top port registers from the mean       --                    13.1 ps               30 ps
top die area                           221,398 um2           221,398 um2           221,400 um2
top drop, VDD / VSS                    1.60% / 1.67%         1.60% / 1.67%         2.0%
top mutants, all / control             100% / 95%            100% / 95%            85% / 70%
=====================================  ====================  ====================  ===========

The bank's worst setup path is now a scan input in functional mode
(``scan_in[0]`` to ``u_port.ar_addr[30]``, +26.9 ps at SS), and the bank's
repair at 20 ps of margin raised its SLVT share from 3.0% to 10.1%. The die
areas are the outlines at RTL freeze, which did not change. The bank's own
mutant run now catches ``bank_arbiter.sv`` line 32 in the banks test.
``ctx_bank.sv`` line 302 still survives: it only keeps the bank's root clock
gate open while the bank is idle, which no port shows.

Flat timing, before and after
-----------------------------

``make checks-flat`` timed both levels as one design in each mode and corner
(top parasitics extracted from its routed wires, the bank's SPEF read for
each of the eight instances)::

    PASS flat_timing: setup 47.0 ps, hold 11.7 ps, worst bank port 29.2 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)

The worst flat slack at each interface over all eight banks, functional
mode for setup at SS and either mode for hold at FF, on version 1
(``flat_port_slack_1.csv``) and version 2 (``flat_port_slack_2.csv``):

================  ======================  ======================  ======================  ======================
Interface         Setup, version 1        Setup, version 2        Hold, version 1         Hold, version 2
================  ======================  ======================  ======================  ======================
request           114.6 ``u_bank3`` SS    154.5 ``u_bank7`` SS    90.4 ``u_bank6`` FF     92.2 ``u_bank5`` FF   
request credit    345.0 ``u_bank7`` SS    255.0 ``u_bank3`` SS    78.3 ``u_bank5`` FF     108.8 ``u_bank1`` FF  
response          175.3 ``u_bank6`` SS    176.8 ``u_bank7`` SS    38.0 ``u_bank5`` FF     40.8 ``u_bank1`` FF   
response credit   231.6 ``u_bank3`` SS    228.9 ``u_bank3`` SS    101.3 ``u_bank1`` FF    78.2 ``u_bank1`` FF   
read request      203.5 ``u_bank4`` SS    175.9 ``u_bank4`` SS    27.5 ``u_bank6`` FF     38.3 ``u_bank6`` FF   
read credit       294.4 ``u_bank0`` SS    259.4 ``u_bank4`` SS    94.5 ``u_bank6`` FF     72.1 ``u_bank2`` FF   
fill              119.0 ``u_bank0`` SS    120.7 ``u_bank0`` SS    88.6 ``u_bank7`` FF     74.9 ``u_bank3`` FF   
configuration     132.7 ``u_bank7`` SS    197.5 ``u_bank3`` SS    111.3 ``u_bank1`` FF    82.2 ``u_bank5`` FF   
reset             268.0 ``u_bank7`` SS    179.2 ``u_bank7`` SS    89.8 ``u_bank5`` FF     76.4 ``u_bank5`` FF   
scan in           73.7 ``u_bank5`` SS     60.8 ``u_bank1`` SS     19.0 ``u_bank3`` FF     29.4 ``u_bank7`` FF   
scan out          12.1 ``u_bank5`` SS     95.9 ``u_bank6`` SS     43.4 ``u_bank3`` FF     29.2 ``u_bank3`` FF   
================  ======================  ======================  ======================  ======================

Every port of the eight banks meets setup and hold in both modes at SS and
FF. The scan outputs gained most (+12.1 to +95.9 ps), as the top no longer
routes them as late as before. The request credit, the read credit and the
reset lost 35 to 90 ps of setup but kept more than 170 ps.

The top's side on version 2
---------------------------

The top's routed report on the new bank (``make top-routed-report``) gives
the time that the top's side of each path takes against version 2, at SS for
setup and at FF for hold, over all eight banks:

================  ====================  =========  ====================  =========
Interface         Worst top side (SS)   Budget     Earliest (FF)         Budget
================  ====================  =========  ====================  =========
request           620.9 ``u_bank7``     630        24.7 ``u_bank2``      10
request credit    400.3 ``u_bank3``     440        -3.3 ``u_bank1``      -20
response          575.8 ``u_bank3``     590        -14.2 ``u_bank5``     -30
response credit   543.4 ``u_bank3``     610        37.2 ``u_bank1``      20
read request      560.7 ``u_bank4``     580        -13.3 ``u_bank6``     -30
read credit       509.2 ``u_bank4``     570        36.6 ``u_bank2``      20
fill              643.6 ``u_bank0``     640        30.5 ``u_bank7``      10
configuration     630.6 ``u_bank7``     640        56.5 ``u_bank0``      40
reset             368.0 ``u_bank7``     480        27.3 ``u_bank1``      10
scan in           652.4 ``u_bank1``     690        -5.7 ``u_bank4``      -10
scan out          679.9 ``u_bank5``     680        3.2 ``u_bank7``       -10
================  ====================  =========  ====================  =========

Every interface stays within version 2 but one: the fill bus to ``u_bank0``
takes 643.6 ps of its 640. The bank has 52.7 ps of setup slack on that bus,
and the flat path there has 120.7 ps, so nothing misses. It stays listed as
open in the README, because a bank re-hardened to use all of its share would
then miss by 3.6 ps.

Clocks
------

The bank's mean insertion at SS is 183.0 ps against the specification's
200 ps, and its 793 port registers lie within 13.3 ps of their mean arrival
at SS (11.8 ps at TT, 11.0 ps at FF). The top's 895 port registers lie within
13.1 ps of theirs (8.8 ps at TT, 7.2 ps at FF), against 30 ps. These are
sign-off's clocks items on the new layouts.

More DRC draws of the top
-------------------------

Sign-off's DRC checks a sample of the top's 10 um windows. Two more runs
with their own draws (``signoff run signoff/thermal_ctx.toml --only drc
--seed 11`` and ``--seed 12``, each with its own ``--out``) ran on the same
GDS as the whole run (checked by its checksum), and both passed with no
marker outside the rules that stock blocks break::

    PASS  drc          3 of 3 items passed, 3975 s
            note: the deck ran on 459 of the die's 2294 windows; --seed draws others

``scripts/drc_windows.py`` places each checked window by the shapes cut to
it and counts the union of the three runs. Two neighbouring windows can fall
on one place, so its count is a lower bound::

    build/top/signoff: 459 windows on 457 places, 457 of them not in the runs before
    build/budget/top_drc_seed11: 459 windows on 455 places, 248 of them not in the runs before
    build/budget/top_drc_seed12: 459 windows on 454 places, 176 of them not in the runs before
    together: at least 881 of the die's 2294 windows (38.4%)

The draws overlap more than independent fifths would (the third added 176
new windows), so more seeds gain less each. No marker was found, so nothing
was fixed.

Not checked
-----------

The top is not timed against the bank's budget in its own flow, only
against the bank's views, so the budget holds at the top only as far as the
routed report shows. The hand-off SDC was compared with the constraints on
these layouts (``make handoff``, every session within 0.1 ps), not in
another timer.
