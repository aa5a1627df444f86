.. The runs below were made on the working tree between commits 1bc9aae and
.. the commit that lands the spine script; each run is a full build of the top
.. from synthesis, at 8 threads, on release 1.2's bank views.

Spine wires, release 1.3
========================

Release 1.2's top left setup repair to buffer the spine's long wires one net
at a time: 12,982 buffers and inverters, 10,577 of them on the buses between
the top's units and the banks, and 889 tracks of overflow over the router's
reserve. These runs built the plan of the specification's Spine wires
section and changed it at each cause found, first at placement and the first
global route, and from run H on through detailed routing and the flow's own
extraction. The figures marked * come from the global route that the placed
layout's report runs before the clock tree, and the others from the global
route stage behind the tree.

====  ===========================================  =========  ============  ==============================================
Run   Change                                       Repeaters  Overflow      Outcome
====  ===========================================  =========  ============  ==============================================
A     BUFx4f RVT every 150 um; classes on M4-M5    2,687      --            placed -144.7 ps (scan_out from u_bank5: a
      or M5-M6; both-row buses in the middle                                bank output drove 150 um)
      third
B     a repeater beside each bank output and       3,655      --            placed -141.6 ps (that repeater stood 100 um
      input port, at the mean x of a bank's pins                            from the pins)
C     BUFx6f RVT; source repeaters in 5 um bins;   3,655      2,317* (M6    placed +70.5, -288 ps on the first global
      bands from the bank edge                                1,848)        route (fill)
D     both-row buses over the whole height         3,655      9,920* (M6    -241 ps
                                                              9,657)
E     every class on M4-M7                         3,655      5,347*        -112 ps (release 1.2 at the same stage: 12)
F     one-row buses M2-M5, both-row M4-M7, LVT     3,655      1,771* (M7    fill pins need M3
                                                              622, M5 491)
G     both-row buses M3-M7; the lookup queues'     3,782      526*          placed -28.7 ps (the last scan stage 205 um)
      inputs found
H     far end keeps 10 um; scan on M3-M7           4,173      1,226         routed -26.9 ps; fill 679.7, scan_in 765.4,
                                                                            scan_out 703.4 over budget
I     BUFx12f on fill and scan                     4,163      1,271         routed +14.1 / -1.3; fill 671.8, scan_in
                                                                            722.1, scan_out 698.0 over
J     both ends keep 10 um; first nets left to     4,763      1,372         routed +49.0 / +5.1; scan_out 694 over; 40
      repair; scan double spacing; cells spread                             swaps
      over their band
K     scan on M6 alone; no swaps after routing;    4,754      42            routed +53.9 / +3.9; all ports within budget
      placement density 0.35                                                (fill 637); area 5,762.7
L     fill stations at each column's fill pins,    3,831      --            detailed route stalled (stopped)
      strip
M     fill repeaters each at its own pins' x       3,831      866           detailed route stalled (stopped)
N     fill BUFx10 LVT, one-row buses BUFx4f, scan  4,754      50            routed +48.7 / +1.5; fill 670 over; area
      BUFx6f SLVT, hold margin 12                                           5,553.1
O     fill BUFx10 SLVT; hold margin at ports 20    4,754      59            routed +39.7 / +10.7; fill 647 over; area
                                                                            5,569.6
P     a sink hangs on a station up to 20 um past   4,754      52            routed +27.0 / +9.0; fill 660 over (two 24 fF
      it; fill BUFx6f LVT                                                   pins on one station)
Q     BUFx12f where bank pins load a station with  4,754      44            routed +47.6 / +8.1; all ports within; area
      8 fF                                                                  5,460.8; sign-off slack +39.1 / +9.6; 8 bank
                                                                            pins over their slew limit
R     a BUFx12f tap beside such pins instead       4,842      37            routed +56.4 / +8.7; scan_out 690 over
S     scan BUFx12f SLVT                            4,842      21            routed +14.8 / +7.9 (AXI read ID into the
                                                                            fill-valid registers, padded for hold);
                                                                            sign-off slack +17.3 / +8.6, electrical passes
T     hold margin at ports back to 15 ps           4,842      24            routed +34.6 / +10.0; all ports within
                                                                            (scan_out 676); area 5,513.5; sign-off slack
                                                                            +28.7 / +7.8; the spare check fails: setup
                                                                            repair behind the tree moved a merge register
                                                                            20.7 um, 32.7 um from its nearest group
U     spares' margin for later moves 8 um instead  4,842      --            33 more groups, 87 in all (about 3.3% of the
      of 2.5                                                                cells, over the 2%); stopped
V     setup repair behind the tree moves no cell   4,842      19            routed +34.6 / +10.0; all ports within
                                                                            (scan_in 678, scan_out 655); area 5,469.7;
                                                                            spare check passes (55 groups)
====  ===========================================  =========  ============  ==============================================

Run V is what release 1.3 builds (``runs/release_1.3.rst``).

What decided each step
----------------------

A bank output and an input port are weak drivers. The bank's outputs switch
at about 178 ps into 23 fF, so a line that starts at a bank pin needs a
repeater beside the pin (runs A and B), and in its own 5 um station along the
bank's edge, not at the mean of a bank's pins, which stood 100 um from some
of them.

A bus's wires stay close to the rows of its repeaters. With the fill bus's
repeaters in the middle third of the spine, its 532 wires met the clock
trunk and the other logic on M6 there (run C); over the whole height the
same bus crossed every other bus's rows (run D). The final plan keeps the
buses of one bank row in that row's half, spread evenly over it, and the
buses of both rows over the whole height.

One horizontal layer per class overflowed that layer (runs C to F): M2 is
the spine's largest horizontal resource, 1,452 tracks, and taking the buses
off it put 150,000 um more on M4 and M6. The fill pins stand on M3 and M5,
1,040 of them within 32 um, so the buses of both rows need M3 to reach them.
Each class therefore keeps a range of two horizontal layers.

Extracted wires of a dense bus carry 0.24 to 0.27 fF/um, half as much again
as the placement estimate, so the last 150 um stage of a scan line took 70 ps
with a BUFx12f (run I). The scan feedthroughs keep double spacing and M6
(runs J and K), which brought them within their budget without the post-route
SLVT swap of release 1.2.

The spine's rows are about a tenth full, and at a placement density of 0.60
the merge FIFOs and their neighbours formed blocks across the whole height of
the spine at x = 275 to 350 um, where the fill and response buses overflowed
the global route by 1,372 tracks (run J). At 0.35 the same buses left 42
(run K). Release 1.2 had 692 of its 889 tracks of overflow in the same place.

The fill bus ends at heavy bank pins: 37 of its pins carry over 2 fF and a
few 24 fF. Hung on a station 150 um before them, such pins took 215 ps at the
far end of the station's wire (run O), so a sink hangs on a station up to
20 um past it (run P). A station that drives two 24 fF pins took 185 ps as a
BUFx6f and still left the pins at 330 ps of slew as a BUFx12f, against the
bank's limit of 256 ps (run Q, sign-off's electrical check); such pins get a
BUFx12f tap beside them (run R). Stations at each column's fill pins, the
topology that the plan first named, stalled the detailed router in the pin
field (runs L and M).

A hold margin of 20 ps at the ports padded the AXI read ID's way into the
fill-valid registers, whose clock comes about 30 ps after the mean, and left
that path 17 ps of setup at sign-off (run S). At 15 ps it kept 28.7 ps
(run T).

In run T the setup repair behind the clock tree moved a merge register
20.7 um, along a late path or off a sagging rail, and it ended 32.7 um from
its nearest spare group, over the top's reach of 30 um. A wider margin for
such moves at the placement stage added 33 groups (run U), which takes the
spares past 2% of the cells, so the repair behind the tree now moves no
cell (run V), and every register stays within reach. Between runs with the same settings but a different layout, single
figures moved by up to 20 ps (scan_out 674 to 690 ps), so each change was
judged on its cause in the paths and not on one figure.

Lines from the reports
----------------------

The global route's congestion figures of runs J, K, T and V are in
``tools/logs/thermal_ctx_spine.txt``. Run V leaves 19 tracks over the
reserve: 5 on M2, 8 on M4 and 6 on M6.

Run T, sign-off's slack and electrical checks alone, on the routed top::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.028682 hold_slack_ns=0.007835

Run Q, the same checks, before the taps::

    fail slew/func/SS: 8 pins over; worst u_bank1/fill_data[98] 0.3299 ns (at most 0.2562)

Not done
--------

Runs A to S were not carried to sign-off beyond the slack and electrical
checks of Q, S and T. No run checked each class's wire by layer (design
review W1 and W5).
