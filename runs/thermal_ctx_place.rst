thermal_ctx, floorplan and placement at the slow corner
=======================================================

.. image:: thermal_ctx_place_4.png

The top was taken from synthesis of its own logic, with ``ctx_bank`` as a
black box, through the floorplan, power grid, scan swap, global placement,
scan stitch, electrical repair, detailed placement and setup repair (``make
top-report``), at 4 threads. The die is 731.5 x 302.7 um: four columns of
173.9 um banks 184.3 um apart (channels of 10.4 um) and two rows of 116.6 um
banks with a spine of 65.07 um between them. The picture is run 4. The banks
of the lower row have their port edges north and the mirrored upper row south,
and the spine's cells show as grey.

Runs 1 to 3 used an earlier netlist of the top (17,394 cells) and timed the
bank by a budget model, with 370 ps of setup at every input and 370 ps of
clock to output, the bank's inside share of the 600 ps budget. They decided
the placement of the units. Run 4 used the synthesized top at 8ebd9b9
(17,004 cells, 8,512 flops, 120 clock gates) and slow, typical and fast views
that the top's flow writes from the bank's placed database, on placement
estimates and ideal clocks, because the bank's flow writes no views yet.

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
In run 4 the FIFOs sit 200 to 320 um from the west edge, the request queues
and the front end at 280 to 435 um, the read slots at about 475 um and the
fill register at 585 to 695 um. The lookup port pays for this with one wire
of about 300 um on each side, which its 400 ps budget covers (+89 ps at
``lk_req_ready``, +113 ps at ``lk_rsp_frame``).

Results of run 4
----------------

=======================================  ===================
Figure                                   run 4
=======================================  ===================
cells at synthesis (plan 16,000)         17,004
flops, clock gates                       8,512, 120
cells after repair, without taps         28,735
buffers after repair                     11,728
RVT / LVT / SLVT cells                   76.5 / 5.3 / 18.2%
WNS, setup, placement estimate           +24.5 ps
TNS, setup, placement estimate           0
worst hold (ideal clocks)                +28.0 ps
WNS, setup, global-route estimate        -3.7 ps
TNS, setup, global-route estimate        -3.7 ps
global route overflow (tracks)           791
most overflow on one gcell edge          2
=======================================  ===================

The overflow lies at the spine's edges beside the pin fields of ``u_bank1``
and ``u_bank5`` (240 to 320 um), where the response FIFOs meet the banks, and
is spread over M2, M4 and M6 (197, 298 and 294 tracks). It leaves the 65 um
spine as derived, to be confirmed by detailed routing. Most of the 11,728
buffers drive the long spine nets: the fill bus and the configuration bus
each reach all eight banks, one net a bit.

Worst paths
-----------

At the placement estimate the worst paths run from the scan outputs of
``u_bank1`` and ``u_bank5`` to the east edge (``scan_out[33]`` and up, +24.5
ps), through 400 to 500 um of spine. After global routing the worst is
``scan_in[6]`` of ``u_bank1`` from its east port (-3.7 ps). Both are port
paths that the functional mode times at 400 ps.

The worst path between the top's own registers is the response merge, +101.3
ps over 17 cells. It starts at ``u_merge.g_bank[0].filled``, goes through the
round-robin pick of ``pending`` (``ctx_merge.sv`` line 116) and the 8:1 choice
of the FIFO heads, and ends at ``lk_rsp_frame`` (line 215), with two buffers
of fanout 17 and 25 on the select. No top path needs an RTL change yet.

Bank ports
----------

Each entry is the time that the top's side of the path takes, then the setup
slack with the bank's placed view, in ps. The credit columns are the credit
pins (``req_credit``, ``rsp_credit``, ``ar_credit``). At an input it is the arrival at the
bank pin, and at an output the rest of the cycle from the pin to the capturing
register. Both are read against the 600 ps that the bank's constraints leave
outside the bank. Banks 0 and 4 are nearest the west edge, 3 and 7 nearest the
east.

======  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank      request   req cred   response   rsp cred       read    ar cred       fill     config      reset
======  =========  =========  =========  =========  =========  =========  =========  =========  =========
bank0   517 / 196  365 / 382  563 / 190  340 / 485  512 / 272  545 / 302  683 / 146  538 / 287  179 / 558
bank1   288 / 411  190 / 568  394 / 349  172 / 664  380 / 410  386 / 459  554 / 248  323 / 540  115 / 629
bank2   276 / 419   84 / 668  498 / 260  296 / 530  169 / 625  136 / 722  403 / 395  415 / 405  150 / 592
bank3   427 / 273  287 / 460  590 / 183  485 / 342  393 / 393  360 / 490  313 / 496  663 / 156  208 / 535
bank4   523 / 180  386 / 360  567 / 185  346 / 478  577 / 210  558 / 292  676 / 149  548 / 281  223 / 506
bank5   391 / 310  174 / 581  353 / 389  162 / 671  397 / 389  341 / 511  606 / 248  273 / 550  116 / 627
bank6   274 / 416   81 / 675  538 / 223  254 / 572  179 / 615  143 / 714  401 / 399  422 / 394  159 / 583
bank7   412 / 290  280 / 468  583 / 181  513 / 311  388 / 400  338 / 510  323 / 493  659 / 168  292 / 448
======  =========  =========  =========  =========  =========  =========  =========  =========  =========

Every bank port has positive slack, but four interfaces use more than their
600 ps: the fill bus at ``u_bank0``, ``u_bank4`` and ``u_bank5`` (683, 676
and 606 ps), from the fill register at the east end, and the configuration
bus at ``u_bank3`` and ``u_bank7`` (663 and 659 ps), from ``cfg_base`` at
about 330 um. Both buses are single nets that reach all eight banks. The
response outputs of the end banks come close (563 to 590 ps). Mirroring moves
the figures by up to 65 ps between the banks of one column (read at banks 0
and 4, fill at banks 1 and 5). The budget revision can take these figures
once the bank has its routed views and the top its clock tree.

Not checked
-----------

The top has ports for 17 chains, and 8,512 flops need 19 at 450 (18 at the
limit of 500). The stitch stops at a chain over 500, so these runs raised the
limit to 501 for the stitch alone, and ``make top-place`` fails until the RTL
has 19 chains. The slacks rest on ideal clocks, placement and global-route
estimates and a view of the placed bank (SRAMs typical only), so they are
estimates. No clock tree, hold repair, detailed routing or drop analysis has
run on the top.
