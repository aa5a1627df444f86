ctx_bank, placement at the slow corner
======================================

.. image:: ctx_bank_place_2.png

The flow ran from synthesis through global placement, scan stitch, electrical
repair, detailed placement and setup repair (``make bank-repair``), once on
the RTL at 22648ee and once at b1ea6a3. Each took under 30 s of wall time at
8 threads. The picture is the second run: the four data SRAMs on the south
edge in two facing pairs, the tag SRAM beside the second pair, and the logic
in the band under the port edge, the channels and the east column.

Results
-------

=================================  ==============  ==============
Figure                             22648ee         b1ea6a3
=================================  ==============  ==============
cells at synthesis                 27,679          28,631
flops                              6,647           6,631
use at the floorplan               54.0%           54.1%
use after repair                   55.9%           56.1%
WNS, setup                         +57.9 ps        +22.5 ps
TNS, setup                         0               0
worst hold (ideal clocks)          +18.9 ps        +16.1 ps
worst path from ports              +57.9 ps        +46.8 ps
worst path between registers       +97.7 ps        +22.5 ps
worst path to ports                +108.1 ps       +98.7 ps
RVT / LVT / SLVT cells             76.5 / 15.9 /   79.1 / 14.0 /
                                   7.6%            6.9%
global route overflow              0               0
=================================  ==============  ==============

Both runs meet the clock at placement with scan flops, both clock gates, 5%
derates and 30 ps of uncertainty in. The chains hold 407 to 416 flops.

Worst paths
-----------

Between registers, b1ea6a3 (+22.5 ps, 17 cells). The path starts at
``u_lookup.s2_set_q[2]`` and ends at ``u_walker.ready_q[15]``::

    u_lookup.s2_set_q[2]/QN (SDFHx1)        84.3    84.3
    rebuffer798/Y (BUFx6f, fanout 27)       49.8   162.2
    rebuffer799/Y (BUFx3, fanout 15)        76.2   238.4
    ... 11 gates of compare and priority ...       673.3
    _31847_/Y (AND2x4, fanout 16)           34.3   673.3
    ... 5 gates of the walk update ...             918.3
    u_walker.ready_q[15]/D                         918.3   slack 22.5

In the RTL, ``decide_set`` (``bank_lookup.sv`` line 245) is compared with the
set of all 16 walks in ``bank_walker.sv`` lines 171 to 174 (``key_match``,
``held``, ``joinable``). The miss rules follow in lines 205 to 213, the walk
is picked in line 218 (``alloc_here``), and lines 578 to 584 clear
``ready_d`` of the new walk before line 605 registers it. The compare, the
rules, the pick and the update all sit in one cycle. Comparing the walks'
sets one stage earlier, against ``s1_set_q``, would take the compare and its
fanout tree (about 240 ps) off the path, as long as the walk allocated in the
cycle between is compared as well.

From ports, b1ea6a3 (+46.8 ps). ``scan_en`` reaches the SE pins of all 6,631
flops through 11 buffers (``u_walker.key_q[15][20]`` is last). The flow times
it only because it leaves ``scan_en`` free for hold repair. In functional mode
it is held low, and shift mode has 10 ns.

From ports, 22648ee (+57.9 ps). ``req_valid`` is the load enable of the 61
input capture flops (``bank_port.sv`` line 144, ``if (req_valid)``), so the
port drives a tree of six cells before ``u_port.in_set_q[5]``. At b1ea6a3
the same path had +94.4 ps. Loading the payload in every cycle and keeping
only ``in_valid_q`` under the valid would take the tree off the port.

Between registers, 22648ee (+97.7 ps, 12 cells). ``u_walker.tag_valid_q[10][4]``
to ``u_port.queue_frame_q[2][51]``: a walk's outcome crosses from the east
column to the response queue in the west half, through five repeaters.

Routing outlook
---------------

A trial global route of the second run, outside the flow, used 24% of the
tracks on M2 to M6 with no overflow and 447 mm of wire. The router's own
estimate puts the tightest spot at the pin edge of the fourth data SRAM
(x = 91 um, y = 68 um) at 122% of what detailed routing can fill, with 8.8%
of the die over 100%. The channels carry both SRAMs' write data and read data,
so they are the first place to look if detailed routing fails. The lines are
in ``tools/logs/ctx_bank_place.txt``.

Checks
------

=========================================  ==========================================
Check                                      Outcome
=========================================  ==========================================
floorplan check, floorplan and placed      every item passed
floorplan check, legal placement            every item passed (see below)
floorplan check, five defects              five items failed, as ``make bank-check-defects`` expects
equivalence, placed netlist                equivalent in 9 s
equivalence, one AND2 turned into an OR2   not equivalent (exit 1)
early sign-off (lock, sdc, constrained,    passed (partial verdict)
exceptions, taps)
=========================================  ==========================================

The check on the legal placement first reported six chains broken. Repair
had put clock inverters (``CKINVDCx20``) between some flops, and the chain
trace knew buffers and inverters only by name. It now asks Liberty, and all
16 chains trace from ``scan_in`` to ``scan_out`` with 406 to 415 flops.

Not checked
-----------

Hold against a clock tree, the fast corner, shift-mode timing inside the flow,
detailed routing, DRC, the power grid's drop and the clock tree are beyond
this stage. The SLVT share is read from the netlist here, not held by a
check.
