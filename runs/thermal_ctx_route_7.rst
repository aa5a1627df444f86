thermal_ctx, the clock structure along the spine
================================================

.. image:: thermal_ctx_route_7.png
   :width: 600

Release 1.0's top took its tree from the tree builder alone, from ``clk`` on
the west edge (``runs/top_clock_1.0.rst``). This run is the designed
structure of the specification's Clocking section, behind ``TOP_CLOCK=spine``:
``clk`` on the north edge over the middle channel, an entry buffer in rows
put back at the channel's north end, an H-tree of BUFx24 along the spine to
the four bank columns, a branch of the top's own per column with taps every
92 um, and the tree builder below the taps and gates. The bank under it is the
bank of ``runs/ctx_bank_clock_slew.rst``. The attempts below were judged on
the routed top with extracted wires (``make top-routed-report``), one layout
tool session with both corners loaded, at 8 threads.

What sets the top's insertion
-----------------------------

The bank's registers sit about 160 ps (view midpoint) to 184 ps (mean)
behind its clock pin at SS, and the top's registers must be clocked near
them, since both levels' port budgets count from their own mean. From the
west pin the farthest bank pin is 675 um of wire away, and release 1.0
reached the bank pins at 235 to 247 ps, which put the top's mean at 409 to
417 ps whatever the tree below. From the centre of the north edge it is
about 460 um.

Attempts
--------

All attempts have the north pin and the trunk places of the plan. Slews are
at the inputs of the trunk's stages at SS, and the hold buffers are those
that the repair behind the tree and on the global routes added.

=====  ================================================  ========  ========  ========  =========  =======
Run    Trunk and repair                                  Bank      Top mean  Worst     Hold       Levels
                                                         pins SS   SS        slew SS   buffers
=====  ================================================  ========  ========  ========  =========  =======
1      BUFx24, each centre buffer 184 um to a half       201       354       103       6,291      --
2      INVx13 after the entry, gates copied by stretch   192-196   354       121       4,806      12
3      as 2, with a repeater halfway down the channel    196-207   371       71        5,074      13
4      BUFx24, one centre buffer, repeaters at 92 um     203-205   368       56        3,957      12
5      as 4, hold repaired to 10 ps                      204-205   368       56        2,696      12
6      as 5, group balance and the budget guard          204-208   355       56        3,091      12
7      as 6, no SLVT repair buffers, hold at 15 ps       204-208   356       59        5,306      12
=====  ================================================  ========  ========  ========  =========  =======

Run 7 is the release. Its figures here are the flow's own reads on
extracted wires. ``runs/top_clock_1.1.rst`` counts it the same way as
release 1.0, on the parasitics of the project's own checks.

Runs 1 and 2 came nearest the target, but each broke the 60 ps slew limit:
run 1 at the half buffers, which sat 184 um from the centre buffer, and run 2
at the centre inverters, whose 7.4 fF inputs sat at the end of the 150 um
entry wire. The wide wires that the plan asked for were never built: the
router keeps a wider wire on M4 to M7 only where the vias under it can be as
wide, and wrote every trunk segment at the least width (the router's words
are in ``tools/logs/route_wide_rule.txt``), so the trunk keeps double
spacing only.
A repeater halfway down the channel (run 3) cured the edge but cost a stage.
Run 4 is the slew-clean trunk: five BUFx24 of about 30 ps and about 10 ps of
wire each. Every stage of the trunk is near its floor there, so the top's
mean stays near 355 to 368 ps, and the 340 ps target is open.

Gates and groups
----------------

In run 1 the tree builder built the skid entry's 42 registers, which lie
from the lookup pins at x = 47 um to the hash stage at x = 204 um, as a tree
of four levels behind their gate. They came 90 ps after the top's mean at
FF, and the lookup inputs missed hold into them by 67 ps. From run 2 on, a
gate whose registers spread over more than 50 um gets a copy for each
stretch (11 to 12 copies for 5 gates and a few FIFO entries).

The tree builder balances each tree that it builds, but not the gates of a
tap against the tap's free-running group: in run 5 the groups of free flops
came 15 to 96 ps before the top's mean at SS, and sign-off failed the port
registers::

    fail port_skew/func/SS/clk: 0.095229 ns (at most 0.05), u_axi.fill_valid[7]$_SDFF_PP0_/CLK at 0.28, mean 0.3752; 41 of 892 port registers over

From run 6 on, the flow measures every group after the tree and puts an
SLVT BUFx4 in front of any group that is early by more than half a stage
(9 ps), in up to four rounds, within 12 levels: 128 buffers in run 7. The
balance lifts the top's mean by about 10 ps, since only early groups can be
moved.

Run 6 passed every other figure but two. Setup repair under the budget's
path limits had taken 2,300 more SLVT cells, which left the top at 25.8%
SLVT against the specification's 25%, and a scan input into the skid entry
missed hold by 0.1 ps in flat timing at FF: it had 10.1 ps at the global
routes and lost all of it to the extracted wires. Run 7 keeps SLVT buffers
and inverters out of the repair behind the tree (6.2% SLVT), repairs hold to
15 ps again, and gives the tree nets that feed four or more clock buffers a
BUFx16f, after one BUFx6f above five leaf buffers left 63.5 ps at their
inputs at SS. Its hold buffers are 5,306, above release 1.0's 6,372 / 2 =
3,186: repair with LVT cells and the 15 ps margin pay for the hold that the
shorter tree saved. The target stays open with run 5's 2,696 as the best
figure, and run 6's 3,091 missed hold in flat timing.

Hold
----

``runs/top_clock_1.0.rst`` puts 3,583 of release 1.0's 6,372 hold buffers on
scan paths, where only 43 of the 2,913 endpoints under the 15 ps margin
missed hold at all, and 2,550 on the AXI read data inputs, whose capture
side carried 31 ps of derate on over 300 ps of latency. With the shorter
tree the AXI read data missed by 17 ps before repair, against 46 ps. The
routed layouts of release 1.0 and of run 4 kept 12.4 and 11.6 ps of the
15 ps margin on their worst hold paths at FF, so runs 5 and 6 repaired hold
to 10 ps, which cut the hold buffers to 2,696 and 3,091. Run 6 then showed a
path that lost 10.1 ps, so run 7 is back at 15 ps.

Port budget at the top's side
-----------------------------

The top was timed against the bank's views, whose setup times at the bank
pins are far easier than the budget, so repair left long paths to far banks
with slack to spare: in run 5 ``ar_credit`` to ``u_bank0`` took 580 ps of
its 570 ps, behind a free-running register clocked 34 ps after the mean and
five INVx2 over 550 um. The repair stages now hold every bank input to the
budget by a path limit, and the bank outputs that run to the top's scan
ports likewise (``flow/thermal_ctx/budget_guard.tcl``); sign-off's
constraints are unchanged. A minimum delay for the hold side of the budget
was tried as well and cost over 3,000 hold buffers, so it was left out.

The top's side of each interface in run 7, from the routed report, worst
instance, in ps against budget version 2:

===========  =====  ======  ============  ======  ============
Interface    Dir    Worst   Budget, max   Least   Budget, min
===========  =====  ======  ============  ======  ============
request      in     448.7   630           26.1    10
req_credit   out    251.7   440           3.6     -20
response     out    585.8   590           -14.9   -30
rsp_credit   in     407.5   610           48.4    20
read         out    555.6   580           -3.7    -30
ar_credit    in     432.7   570           49.8    20
fill         in     616.2   640           19.8    10
config       in     563.5   640           51.1    40
reset        in     156.1   480           28.9    10
scan_in      in     658.9   690           -1.4    -10
scan_out     out    688.6   680           8.0     -10
===========  =====  ======  ============  ======  ============

Every interface is within the budget but ``scan_out``, whose feedthrough
from ``u_bank6`` to the top's east pins takes 688.6 ps of its 680 ps. Its
path limit holds on the global routes, and the wires come out longer when
extracted. The fill bus to ``u_bank0``, 643.6 ps in release 1.0, takes
616.2 ps. Flat timing passes everywhere.

Not run here
------------

The whole sign-off runs, the own checks, the power figures and the clock
report of this layout are in ``runs/release_1.1.rst``.
