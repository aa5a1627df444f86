thermal_ctx, floorplan and placement at the slow corner
=======================================================

.. image:: thermal_ctx_place_5.png

The top was taken from synthesis of its own logic, with ``ctx_bank`` as a
black box, through the floorplan, power grid, scan swap, global placement,
scan stitch, electrical repair, detailed placement and setup repair (``make
top-report``), at 4 threads. The die is 731.5 x 302.7 um: four columns of
173.9 um banks 184.3 um apart (channels of 10.4 um) and two rows of 116.6 um
banks with a spine of 65.07 um between them. The picture is run 5. The banks
of the lower row have their port edges north and the mirrored upper row south,
and the spine's cells show as grey.

Runs 1 to 3 used an earlier netlist of the top (17,394 cells) and timed the
bank by a budget model, with 370 ps of setup at every input and 370 ps of
clock to output, the bank's inside share of the 600 ps budget. They decided
the placement of the units. Runs 4 and 5 used the synthesized top and slow, typical and fast
views that the top's flow writes from the bank's placed database, on
placement estimates and ideal clocks, because the bank's flow writes no views
yet. Run 4 is the RTL at 8ebd9b9 (16 walks and chains a bank, 17 chains in
the top) and run 5 the RTL at 840adf7 (14 walks and chains a bank, 19 chains
in the top).

Unit regions
------------

The plan puts ``ctx_front`` and ``ctx_merge`` at the west end of the spine and
``ctx_axi`` at the east end. Runs 1 and 2 held the units' registers there in
inclusive regions sized for their area at 35% and 15% density. Global routing
then overflowed by 650,911 and 1,232,847 tracks, against 9 for the same
netlist placed freely in run 3::

    Total         11578458       3249983           28.07%            116 /  9 / 650911
    Total         11577862       3948400           34.10%            132 / 22 / 1232847
    Total         11575059       1679530           14.51%             3 /  0 /  9

The registers of the response FIFOs and request queues are pulled east by the
bank buses, so they piled up against the east side of the region, 80 to
160 um from the west edge in run 1 and 240 to 280 um in run 2, and every bus
had to squeeze into that wall. Routing demand doubled. The regions were
dropped, and the placer now puts the units where their wires are shortest.
In run 5 the response FIFOs sit 255 to 320 um from the west edge with the
``lk_rsp`` register, each request queue near its own bank (90 to 410 um), the
input and configuration registers at about 215 um, the read slots at 445 to
495 um and the fill register at 680 to 705 um. The lookup port pays for this
with one wire of 200 to 300 um on each side, which its 400 ps budget covers
(+109 ps into ``ctx_merge``, +104 ps at ``lk_rsp_frame``).

Results
-------

=======================================  ===========  ===========
Figure                                   run 4        run 5
=======================================  ===========  ===========
cells at synthesis (plan 16,000)         17,004       17,062
flops, clock gates                       8,512, 120   8,512, 120
scan chains of the top                   (17)         19 of 448
cells after repair, without taps         28,735       28,619
buffers after repair                     11,728       11,541
cell area after repair (um2)             5,030        5,020
RVT / LVT / SLVT cells (%)               76.5 / 5.3   76.3 / 5.8
                                         / 18.2       / 17.9
WNS, setup, placement estimate           +24.5 ps     +19.3 ps
TNS, setup, placement estimate           0            0
worst hold (ideal clocks)                +28.0 ps     +28.4 ps
WNS, setup, global-route estimate        -3.7 ps      -50.9 ps
TNS, setup, global-route estimate        -3.7 ps      -69.4 ps
global route overflow (tracks)           791          18
most overflow on one gcell edge          2            2
=======================================  ===========  ===========

Run 4 had ports for 17 chains of the top, too few for 8,512 flops at 500, so
its stitch ran with a limit of 501. Run 5 has 19 chains, as 8,512 flops at
450 call for. In run 4 the overflow lay at the spine's edges beside the pin
fields of ``u_bank1`` and ``u_bank5``, where the response FIFOs met the
banks. In run 5 it is 18 tracks on M2, M4 and M6 around 400 to 480 um. That
leaves the 65 um spine as derived, to be confirmed by detailed routing. Most
of the buffers drive the long spine nets: the fill bus and the configuration
bus reach all eight banks, one net a bit.

Worst paths
-----------

In run 5 the worst path at the placement estimate is the scan output of
``u_bank3`` to the east edge (``scan_out[89]``, +19.3 ps). After global
routing the worst is ``scan_in[5]`` of ``u_bank1`` from its port on the east
edge (-50.9 ps), about 500 um away with a 400 ps input delay, followed by
``scan_in[2]`` of ``u_bank1`` (-13.8 ps) and ``scan_out[33]`` (-4.7 ps). All
three are scan ports, which the functional mode times at 400 ps because the
bank's view keeps its scan arcs. The banks 1 and 5 are the farthest from the
east pins of their chains (up to 540 um, against 360 um from the west edge).
Their chains would reach the west edge in 190 to 360 um, for 56 more wires
across the cut between the first and second columns.

The worst path between the top's own registers is ``u_front.outstanding``
(+90.6 ps, 18 cells): the count update in ``ctx_front.sv`` line 249
(``outstanding <= outstanding + left - sent``) is built as a ripple of nine
full adders (``FAx1``). The worst path from the AXI port is ``m_axi_arready``
into the read slots' counts (+22.8 ps). No top path needs an RTL change yet.

Bank ports
----------

Each entry is the time that the top's side of the path takes, then the setup
slack with the bank's placed view, in ps, for run 5. At an input it is the
arrival at the bank pin, and at an output the rest of the cycle from the pin
to the capturing register. Both are read against the 600 ps that the bank's
constraints leave outside the bank. The credit columns are the credit pins
(``req_credit``, ``rsp_credit``, ``ar_credit``). Banks 0 and 4 are nearest
the west edge, 3 and 7 nearest the east.

======  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank      request   req cred   response   rsp cred       read    ar cred       fill     config      reset
======  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank0   254 / 443  155 / 606  553 / 181  329 / 499  556 / 241  552 / 296   696 / 89  399 / 418  138 / 624
bank1   216 / 485   77 / 690  357 / 385  146 / 685  397 / 422  278 / 568  565 / 249  306 / 511  113 / 649
bank2   258 / 448  106 / 642  587 / 170  297 / 544  206 / 600  163 / 701  423 / 405  495 / 323  111 / 652
bank3   446 / 270  300 / 453  588 / 157  566 / 270  393 / 414  350 / 523  310 / 459  689 / 171  315 / 448
bank4   282 / 418  160 / 603  536 / 198  334 / 482  663 / 132  547 / 302   715 / 90  408 / 407  195 / 561
bank5   192 / 505   72 / 700  326 / 414  164 / 659  398 / 412  397 / 464  569 / 250  271 / 552  115 / 646
bank6   255 / 453  104 / 645  556 / 191  359 / 467  186 / 626  157 / 698  420 / 397  524 / 287  172 / 589
bank7   403 / 294  299 / 452  633 / 121  509 / 315  416 / 402  349 / 514  317 / 450  701 / 179  332 / 422
======  =========  =========  =========  =========  =========  =========  =========  =========  =========

Every bank port has positive slack, but five use more than their 600 ps. The
fill bus takes 696 and 715 ps to ``u_bank0`` and ``u_bank4``, from the fill
register at the east end, and the configuration bus 689 and 701 ps to
``u_bank3`` and ``u_bank7``, from ``cfg_base`` at about 220 um. Both are
single nets that reach all eight banks. The read request of ``u_bank4`` takes
663 ps and the response of ``u_bank7`` 633 ps. The two banks of a column, which
differ in their mirroring and in where the placer put their queues, part by
up to 107 ps (read at banks 0 and 4, 556 and 663 ps). The budget revision can take these figures once the bank has its
routed views and the top its clock tree.

Not checked
-----------

The slacks rest on ideal clocks, placement and global-route estimates and a
view of the placed bank, whose SRAMs have typical views only, so they are
estimates. No clock tree, hold repair, detailed routing or drop analysis has
run on the top, and the modelled bumps have not been tried.
