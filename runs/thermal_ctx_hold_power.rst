thermal_ctx, hold buffers and idle power behind the spine's tree
================================================================

Release 1.1 first shipped at 6324cfe with 5,305 hold buffers at the top
against a target of 3,186, and with the top's own cells drawing 4.08 mW at
idle against 3.0 mW and 7.80 mW at full load against 7.67 mW. These runs
took the repair behind the tree and the group balance apart, on the same
placement (``7_repair_timing.def`` of 6324cfe, unchanged here), from the tree
stage to the routed layout at 8 threads. The changes landed as 656054e and
c1f0a48, with the layout tool's own options in 602d2d3.

Where the idle power went
-------------------------

We split the top's 4.08 mW at idle by cell role, from the power check's dump
of the idle window (``scripts/power/power_parts.tcl`` with
``report_power -instances`` per cell):

==========================================  =======  ==============
Role                                        Cells    Idle (uW)
==========================================  =======  ==============
clock buffers of the tree                   1,076    1,837
registers                                   8,512    794
hold buffers                                5,305    614
port buffers                                924      608
setup repair cells                          12,286   141
clock gates                                 135      50
logic                                       12,067   32
==========================================  =======  ==============

Three things stood out. The bench drives the AXI read data, the read ID and
the lookup key with new values at idle while their valid signals are low, so
561 port buffers and the 1,475 hold buffers behind them toggle in every
cycle. The 128 buffers that balance the gated groups drew 465 uW, because
121 of them stood in front of clock gates and ran free. And 473 registers
clock in every idle cycle: the 350 free-running flops and the 123 behind the
two output gates, which are open at idle.

Hold
----

The clock report of release 1.1 put 3,740 of the hold buffers on scan paths,
of which only 26 endpoints missed hold; the rest paid for the 15 ps margin.
The AXI read data took 1,415 for 507 endpoints.

- Repair now holds register paths to 8 ps and the paths from and to the
  top's ports to 15 ps. The port paths are the ones that lost up to 10 ps
  from the global routes to the extracted wires in release 1.1, against at
  most 3.2 ps on register paths. The repair stages move the port delays that
  they see by the difference (``budget_guard.tcl``), and sign-off reads the
  constraints as they are.
- Repair may take the kit's hold delay cells (HB1 to HB4), which the kit's
  own list bars with every other ``*xp*`` cell. Without them the same flow
  took 3,307 hold buffers, with them 1,638.
- The layout tool's hold repair also pads ends that meet the margin
  narrowly. On the global routes that gave 1,852 buffers for 145 ends under
  the margin, and the ends under 15 ps fell from 2,860 to 1,345. Repair now
  pads no end beyond its margin.
- At the global route, hold is repaired on placement estimates. With the
  padding gone, a port path into the fill register missed hold at sign-off
  by 3.9 ps (``m_axi_rdata[40]``). Its hold cells from the repair behind the
  tree had been taken out by setup repair on the global routes, where the
  path read 25.7 ps of hold slack: the trunk's stages came out up to 20 ps
  slower than extracted on the global routes, and unevenly between the two
  halves. The same path read -8.0 ps on placement estimates.

Clock delays behind the gates
-----------------------------

A gated group's delay buffers now go behind its gate, so they run only
while the gate is open, and a group gets as many of them as its lead needs
in one round. One buffer a round had left ``m_axi_rready``'s group 30 ps
early after four rounds, and the port registers 30.3 ps from their mean.

With every delay behind its gate, two kinds of gate saw the clock too early.
The AXI output register's gate copy, whose enable comes from
``m_axi_arready``, missed its gating check by 13.4 to 16.6 ps in flat timing.
The read-request slot gates, whose enables come from the banks' ``ar_valid``,
were clocked about 120 ps ahead of the top's mean, so ``read`` from
``u_bank4`` took 598.9 ps of its 580 ps budget at the top's side. A gate now
keeps its delay in front when its enable starts at a port of the top or of a
bank, or when the enable has under 60 ps of setup slack beside the delay
(``gate_enable_reserve``).

Setup repair behind the tree also stopped short. The path limits on the scan
outputs' feedthroughs miss by about 90 ps on estimated wires, and once the
worst end was out of reach the repair left other ends alone, the gating check
above among them. The repair stages now let it go on to the ends within
reach.

Runs
----

Figures from the routed layout of each run: hold buffers by name, sign-off's
slack group, and the flat timing, power and port checks of the project.

======  ===============================================  =======  ==============  ==============  ===========
Run     Change                                           Hold     Idle / full     Flat setup /    Result
                                                         buffers  load (mW)       hold (ps)
======  ===============================================  =======  ==============  ==============  ===========
1.1     release 1.1 (6324cfe)                            5,305    4.08 / 7.80     +6.5 / +10.7    released
b1      HB cells, 8 / 15 ps, delays behind every gate    3,151    3.40 / 7.15     +1.7 / +9.6     port skew
                                                                                                  30.3 ps
b2      delay stages by lead                             3,353    --              --              padding
b5      no padding beyond the margin                     1,615    --              -13.4 / +5.3    gating
                                                                                                  check
b6      gates with short enable slack keep delay         1,634    --              -16.6 / +5.4    repair
        in front                                                                                  stopped
b7      repair goes on to ends within reach              1,638    3.53 / 7.26     +21.4 / +5.4    hold
                                                                                                  -3.9 ps
b8      as b7 without HB cells                           3,307    --              --              count
b10     hold on placement estimates at global route      1,629    3.56 / 7.28     +28.0 / +3.7    ``read``
                                                                                                  598.9 ps
b11     as b10, delays behind every gate                 1,447    --              -0.1 / +3.4     gating
                                                                                                  check
b14     gates fed from ports keep delay in front         1,336    3.55 / 7.25     +38.2 / +3.7    ``scan_out``
                                                                                                  689.7 ps
b16     scan output limits pin by pin                    1,245    --              --              ``scan_out``
                                                                                                  702.4 ps
b17     as b14, scan output feedthroughs in SLVT         1,336    3.55 / 7.25     +38.2 / +3.7    landed
======  ===============================================  =======  ==============  ==============  ===========

Sign-off's slack, clocks and electrical groups passed on b14 and b17 with
setup +57.5 ps and hold +5.5 ps, the port registers within 17.0 ps of their
mean, and the top's mean insertion at 363.0 ps at SS. The release build of
5fc5fe2 repeats b17 (``release_1.1.rst``).

The idle power of b14 by role, as above:

==========================================  =======  ==============
Role                                        Cells    Idle (uW)
==========================================  =======  ==============
registers                                   8,512    801
trunk, branches, taps and group buffers     29       696
port buffers                                1,035    662
leaf clock buffers                          780      633
clock delay buffers                         148      313
hold buffers                                1,336    157
setup repair cells                          12,339   141
other clock buffers of the tree builder     139      68
clock gates                                 135      50
logic                                       12,219   30
==========================================  =======  ==============

The delay buffers draw less than in release 1.1 (465 uW) but more than in
b1 (80 uW), since the gates fed from ports keep theirs in front.

Scan output feedthroughs
------------------------

In b14 ``scan_out`` from ``u_bank6`` still took 689.7 ps of its 680 ps at
the top's side, as in release 1.1's first build. These feedthroughs run from
the banks' scan outputs along the spine to the ``scan_out`` ports through
four or five LVT buffers and inverters, and the flow's path limits on them
miss by about 90 ps on estimated wires, so setup repair holds them where they
are. Limits pin by pin made it worse (b16, below). The final stage now swaps
the 216 buffers and inverters on these feedthroughs for the SLVT flavour of
the same cell, whose footprint and pins are the same, so the routing stands
(b17, commit 5fc5fe2). ``scan_out`` then takes at most 654.1 ps (``u_bank1``),
every port of every bank is within budget version 2 at the top's side, the
top's SLVT share rises from 6.8% to 7.5%, and sign-off's slack and flat
timing are unchanged (setup +57.5 and hold +5.5 ps, flat +38.2 and +3.7 ps).

The release build of 5fc5fe2 gave the same layout as b17 and is run
``thermal_ctx_route_8``. Its top, routed:

.. image:: thermal_ctx_route_8.png
   :width: 600

From its sign-off and own checks::

    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.057458 hold_slack_ns=0.005516
    PASS flat_timing: setup 38.2 ps, hold 3.7 ps, worst bank port 38.1 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    clock_slew/top_func_SS: PASS clock_slew func SS: 58.4 ps worst at clk_centre/A, 10982 pins, 8520 sinks, limit 60 ps (set_max_transition -clock_path in func.sdc), parasitics read from top.spef
    port_skew/func/SS/clk: 0.017026 ns (at most 0.05), u_axi.fill_data[3]$_DFF_P_/CLK at 0.346, mean 0.363; 0 of 892 port registers over

Attempts that did not land
--------------------------

- Taps driving their gates directly, without the tree builder's buffers
  below them, would save the 18 leaf buffers on the tap nets (240 uW). The
  busiest tap drives 73 gate clock pins, whose edge came to 167 ps at SS on
  placement estimates, so this was dropped at the tree stage.
- The scan outputs' path limits set pin by pin (b16), each from that pin's
  own clock-to-output time in the bank's view, instead of one limit from the
  earliest of them. Setup repair then spent its effort on the scan inputs'
  limits, and ``scan_out`` from ``u_bank6`` took 702.4 ps of its 680 ps at
  the top's side, against 689.7 ps in b14, so the single limit stays.
- A shorter tree inside the bank, for the insertion target, is in
  ``ctx_bank_clock_insertion.rst``. It did not land.

What limits the idle power
--------------------------

The top's own cells draw 3.55 mW at idle against 3.0 mW. Of that, about
0.59 mW is the clock pins of the 473 registers that clock at idle, which the
RTL leaves ungated and which stay so in release 1.1, and 0.66 mW is the port
buffers of the inputs that the bench moves at idle, which sign-off requires
at every port. The trunk, branches, taps and group buffers draw 0.70 mW and
the leaf buffers 0.63 mW, to reach the eight bank pins, the 135 clock gates
and the free-running flops. Three structures were
tried for power: release 1.1's tree, the delays behind the gates with the
hold repair above, and taps without leaf buffers.

Not run
-------

Only the slack, clocks and electrical groups of sign-off ran on the working
layouts. The whole sign-off ran on the release build. The own checks that
ran on each working layout were flat timing and the power figures, and the
clock-slew check on b1 and b14.
