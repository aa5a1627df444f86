.. Runs A to V were made on the working tree between commits 1bc9aae and
.. the commit that lands the spine script; each is a full build of the top
.. from synthesis, at 8 threads, on release 1.2's bank views. Runs W and X
.. were made with the flow of 5d344c7, runs Y and Z with that of 15175b5
.. (Y with the alignment moved in a working copy), and runs AA and AB with
.. that of bad656d (AA before the slew step), at 8 threads.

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
W     clock entry rows 40% of the way down the     4,850      27            routed +39.2 / +9.0; clock slew 54.3 ps
      middle channel; the port's net on the                                 (entry's input 36.3, centre's 40.4); flat
      trunk's spacing                                                       +12.6 / +7.3 (rst_n); scan_in 688
X     the same rows halfway down                   4,845      36            routed +49.0 / +9.4; clock slew 55.1 ps
                                                                            (entry's input 40.7, centre's 34.3); flat
                                                                            +53.8 / +5.8; scan_out 665; but 21
                                                                            registers at 13 levels (one alignment pad)
Y     X, with the alignment's pads put in before   4,845      48            routed +16.2 / +8.6; 12 levels; flat +15.9 /
      the group balance                                                     +4.5; read 567.1 of 580
Z     X, with pads only where the deepest          4,845      34            routed +35.0 / +9.3; 12 levels, no pad;
      register stays within 12 levels                                       clock slew 58.3 ps; flat +22.2 / +6.2;
                                                                            scan_out 651.2 of 680; sign-off +24.3 /
                                                                            +8.1 (rst_n), electrical fails at
                                                                            ``u_bank7/cfg_base[41]``, 319.9 of 319.7 ps
AA    a line's stations reach 20 um past its       4,995      31            routed +45.1 / +7.9; flat +44.3 / +4.7; clock
      farthest sinks                                                        slew 55.2 ps; sign-off +46.6 / +7.4, electrical
                                                                            fails at a fill repeater's input, 323.6 of
                                                                            320 ps
AB    AA, with planned repeaters over 280 ps of    4,995      31            four fill repeaters to SLVT; sign-off's
      slew at a sink to SLVT after routing                                  electrical and slack checks pass, +46.6 /
                                                                            +7.4; flat +44.3 / +4.7; scan_out 676.2 of
                                                                            680
====  ===========================================  =========  ============  ==============================================

Run V was the release 1.3 candidate at 04f4d17
(``runs/release_1.3_candidate.rst``). Run AB is what release 1.3 builds
(``runs/release_1.3.rst``). Runs W to AA started from the floorplan on run
V's synthesis and bank views, and run AB from AA's routed database; their
own clock-slew and flat-timing checks ran on the routed tops, and sign-off's
record run (Z) or its electrical and slack checks alone (AA, AB) on the
final layouts. Runs X to Z differ only in the clock alignment.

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

The candidate, run V, failed the project's clock-slew check at the input of
the trunk's centre buffer: 62.0 ps at SS against 60 ps. The entry buffer
stood at the channel's north end and drove 152 um of wire, 147 um of it on
M7, to the centre buffer; its own output edge was 17.3 ps, and 0.6 fF of the
net's 16.5 fF was coupled to neighbours, so more room beside the wire could
not help, and moving the stations half a stage east (a working run) gave
60.0 ps. A repeater in the channel would add a thirteenth level. The entry's
rows therefore moved down the channel, so that the port's driver takes the
upper part of the wire (runs W and X): both edges then stayed within 41 ps.
Run W's flat setup was 12.6 ps, on ``rst_n`` into the lookup port's ready
register through a chain of the repair's inverters and two BUFx2 slew
buffers at 93 and 107 ps of edge; the reset is a class that the plan leaves
to repair. Run X's worst flat setup path is an AXI read data input
(+53.8 ps), so the halfway place was kept. Each layout's repair differs, so
the two runs' flat figures do not rest on the entry's place alone.

Run X's tree reached 13 levels. The group balance takes gated groups up to
12 levels, and then the alignment measured the top's registers 19.6 ps
before the banks' at the placement's estimate and put a 30 ps pad in every
column's branch, which moved every register of the top one level down. The
alignment took no account of levels. Putting the pads in before the group
balance (run Y) kept 12 levels, but flat setup came to +15.9 ps, on
``m_axi_arready`` into a copy of the AXI output gate. Run Z leaves a pad out when it would take the deepest
register past 12 levels, and says so in the tree's log; the top's registers
then stand about 20 ps before the banks' at the placement's estimate, and
flat setup is +22.2 ps, from the AXI unit's page register to an
``m_axi_araddr`` output.

Run Z failed sign-off's electrical check by 0.2 ps: ``u_bank7/cfg_base[41]``
took 319.9 ps of slew against the bank's 319.7 ps. A line's stations
stopped at its farthest sink, so column 3's configuration pins, 2.7 um
before the station at 665.7 um, hung on the BUFx4f at 515.7 um through
229 um of wire and 38 fF. The plan's rule that a sink hangs on a station up
to 20 um past it held everywhere but at a line's far end; with the stations
reaching that far (run AA) the plan has 153 repeaters more. Its sign-off
setup, +24.3 ps, was on ``rst_n`` into a copy of the AXI output gate, the
path that the candidate's flat setup found (the reset's inverted net has
173 sinks along the spine and stays with the repair).

Run AA failed the same check at a planned repeater's input: a 150 um fill
stage from 365.7 um with its legs to column 1's pins, 245 um of wire and
57 fF, reached 323.6 ps against the cell's 320 ps. The planned repeaters are
dont_touch, so no repair mends their slew; on sign-off's extraction the
fifteen worst repeater inputs of run AA lay between 253 and 324 ps, ten of
them on the fill bus. Run AB adds a step to
the threshold swaps after routing: a planned repeater whose wire leaves a
sink over 280 ps at SS on the flow's extraction (which read 311.2 ps where
sign-off read 323.6) goes to SLVT, which keeps its footprint and wires.
Four fill repeaters at 365.7 um did.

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
