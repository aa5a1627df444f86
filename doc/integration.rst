Integration notes
=================

Thermal-CTX is delivered as one hard macro, ``thermal_ctx``, with the eight
copies of the bank ``ctx_bank`` already placed and routed inside it. The chip
integrator places the macro between the packet pipeline on its west side and
the host interface on its east side, feeds its power mesh, and drives one
clock and one reset.

Hand-off package
----------------

``make handoff`` collects every view of both levels into one folder per
level, ``build/handoff/ctx_bank/`` and ``build/handoff/thermal_ctx/``. It takes
the views that ``make bank-views`` and ``make top-views`` write and adds the
stand-alone SDC files and the bank's port budgets. None of it is committed.

==================  ==========================================  ==========================================
Contents            ``build/handoff/ctx_bank/``                 ``build/handoff/thermal_ctx/``
==================  ==========================================  ==========================================
GDS                 ``ctx_bank.gds``                            ``thermal_ctx.gds``, banks merged in
LEF abstract        ``ctx_bank.lef``                            ``thermal_ctx.lef``
Liberty             ``ctx_bank_slow.lib``, ``_typical``,        ``thermal_ctx_slow.lib``, ``_typical``,
                    ``_fast``                                   ``_fast``
routed netlist      ``ctx_bank.v``                              ``thermal_ctx.v``
SPEF                ``ctx_bank_slow.spef``, ``_typical``,       ``thermal_ctx_slow.spef``, ``_typical``,
                    ``_fast``                                   ``_fast``
SDC                 ``ctx_bank_MODE_CORNER.sdc``                ``thermal_ctx_MODE_CORNER.sdc``
port budgets        ``budget_1.tcl``, ``budget_2.tcl``          none, the top's budgets are the
                                                                specification's
flat port slack     ``flat_port_slack_1.csv``,                  none
                    ``flat_port_slack_2.csv``
==================  ==========================================  ==========================================

The corners are the kit's SS, TT and FF libraries (``slow``, ``typical`` and
``fast``), and the modes are ``func`` and ``shift``, so each level has six SDC
files. Sign-off times both levels at SS and FF. The target stops with an
error when a budget file or a flat slack table is missing, so a package
without both budget versions is never built.

Liberty views
~~~~~~~~~~~~~

Each Liberty view of either level is written in a session that has only its
own corner loaded, with no driving cell on the input ports (the bank's from
constraints without it, the top's with ideal drivers set over its own). With
several corners loaded, the bank's fast view took the slow clock-to-output
delay, which would hide hold misses at the top.

Stand-alone SDC
~~~~~~~~~~~~~~~

The project's constraints do not stand alone. They source the sign-off
installation's SDC procedures to find the register whose clock arrival is
nearest the mean at the level's registers, and they give every port delay
against that register's clock pin (``-reference_pin``). That register is found
on the routed layout, and it differs between corners. The hand-off SDC is
therefore written once for each mode and corner, from a session that loads the
routed database with the corner's SPEF and reads the constraints as sign-off
does. It holds plain SDC with the reference pin written out, and reads no
other file. Its first line names the script that wrote it and the constraint
files it came from, and the bank's also names the port budget version. The
next lines give the mean clock arrival and the reference pin's own arrival at
that corner.

The SDC keeps the constraints' driving cell (``BUFx4_ASAP7_75t_R``) and 5 fF
load at every port, which the Liberty views leave out.

``make handoff`` times each SDC against the constraints it came from on the
same routed database and SPEF. The worst setup and hold slack of the level,
and the worst setup and hold slack at every port, must agree within 0.1 ps,
or the target fails. The run record "Hand-off SDC against its constraints"
gives the figures and a run on a changed SDC that the comparison caught.

The reference pin stays in the SDC by name. Plain numbers in its place
matched at the inputs but left the outputs up to 29.8 ps more pessimistic at
SS, because the timer credits the clock path that the pin shares with the
launching register. An integrator who times either level alone therefore
needs its routed netlist together with the SDC.

Outline and pins
----------------

The die is 731.484 x 302.670 um. The lookup port (``lk_*``) and ``rst_n``
are on the west edge at the spine, and the AXI read port (``m_axi_*``) is on
the east edge at the spine. ``clk`` is on the north edge at the middle of the
die, on M7 at x = 365.7 um, above the channel between ``u_bank5`` and
``u_bank6``. Release 1.0 had it on the west edge at the spine. It moved so that
the clock's way to the farthest bank pin is about 460 um of wire instead of
675 um. Scan pins of the top's own 19
chains and of ``u_bank0`` and ``u_bank4`` are on the west edge, the other
banks' scan pins on the east edge. Signals use M1 to M7. M8 and M9 carry
the supply mesh, which the integrator feeds at bump sites on M9 with a pitch
of 50 um for each rail, on a checkerboard with the VSS bumps 25 um from the
VDD bumps in x and y. Each bump is taken as a 16 um pad that joins every M9
strap of its net under it.

Each bank's SRAMs are modelled for static drop at 4 mW for each 256x128 and
1.5 mW for the 256x32. These are estimates, because the SRAM models have
only a typical view. The specification shares the 3% drop on each rail as
1.0% inside the bank and 2.0% in the top.

Clock and reset
---------------

``clk`` is the only clock: 1.0 GHz in functional mode and 100 MHz in scan
shift. The port budgets count from the mean clock arrival at the block's
registers, so the integrator balances ``clk`` to that mean and not to the
pin. ``rst_n`` is synchronous and active low, and must be held low for at
least 16 cycles. The handshake outputs fall at the first edge that samples it
low, and ``lk_req_ready`` rises within 8 cycles after it is sampled high.

The clock insertion below was measured on the routed layouts of release 1.4
(the clean build of 5ed398f) with
the hand-off SPEF, in one session for each corner, with the 5% derate early
and late, by the sessions that write the hand-off SDC (``make handoff``, whose
SDC files repeat these figures in their header). The mean counts only the
level's own registers, so the top's leaves out the registers inside the
banks. The reference register is the one the port delays count from, and its
arrival is given early and late. Release 1.3's top had a mean of 359.6 ps at
SS and 242.4 ps at FF, release 1.2's 363.9 and 249.0 ps, and release 1.0's
408.6 and 277.7 ps from its west pin.

===========  ======  ============  ======================================================  ===============
Level        Corner  Mean arrival  Reference register (clock pin ``CLK``)                   Early / late
===========  ======  ============  ======================================================  ===============
thermal_ctx  SS      357.0 ps      ``u_axi.g_bank[3].g_slot[0].stored[24]$_DFF_P_``         330.4 / 383.6
thermal_ctx  FF      239.9 ps      ``u_front.g_queue[4].g_entry[0].stored[17]$_DFF_P_``     223.5 / 256.3
ctx_bank     SS      179.8 ps      ``u_lookup.s2_data_q[40]$_DFFE_PP_``                     163.9 / 195.8
ctx_bank     FF      113.7 ps      ``u_walker.set_q[7][0]$_DFFE_PP_``                       104.6 / 122.8
===========  ======  ============  ======================================================  ===============

For example, at SS an ``lk_req_key`` bit launched by a register that sees the
clock at the block's mean arrival has 400 ps to reach the pin, so it must be
there about 760 ps after the clock edge reaches ``clk``.

Constraints
-----------

The integrator's budgets are the specification's: 400 ps of the cycle
outside the block at each ``lk_*`` input and output, 550 ps at each
``m_axi_*`` input and output, and 2.0 ns at every port in scan shift. The
clock uncertainty is 30 ps for setup and 8 ps for hold in both modes.

Bank port budgets
-----------------

All eight banks share one netlist and one constraint set. The bank was first
closed with every port given 600 ps outside the bank. The flat slack at every
port of the eight placements on that layout (``flat_port_slack_1.csv``) then
set the revised budget, version 2, as the specification's Budgets section
describes. ``flat_port_slack_2.csv`` holds the flat slack under version 2.
The constraints take version 2 unless ``BANK_BUDGET=1`` is given.

The figures are the time outside the bank in ps, counted from the mean clock
arrival at the top's registers, in functional mode. The maximum bounds setup
and the minimum bounds hold. A negative minimum at an output means that the
top's capturing register needs the data held after the mean arrival. In
shift mode each maximum grows by 2000 ps.

===========  ==========================================  ==========  ==========
Budget       Bank ports                                  Version 1   Version 2
                                                         max / min   max / min
===========  ==========================================  ==========  ==========
request      ``req_*`` inputs                            600 / 0     630 / 10
req_credit   ``req_credit``                              600 / 0     440 / -20
response     ``rsp_*`` outputs                           600 / 0     590 / -30
rsp_credit   ``rsp_credit``                              600 / 0     610 / 20
read         ``ar_*`` outputs                            600 / 0     580 / -30
ar_credit    ``ar_credit``                               600 / 0     570 / 20
fill         ``fill_*``                                  600 / 0     640 / 10
config       ``cfg_*``, ``bank_id``                      600 / 0     640 / 40
reset        ``rst_n``                                   600 / 0     480 / 10
scan_in      ``scan_en``, ``scan_in``                    600 / 0     690 / -10
scan_out     ``scan_out``                                600 / 0     680 / -10
===========  ==========================================  ==========  ==========

``scan_en`` is held at 0 in functional mode, so its budget is timed in shift
mode alone, where it is 2,690 / -10 ps at the bank and 2,000 / 0 ps at the
top's pin, to the scan flops' SE pins and the clock gates' test enables.

Scan
----

The block has 131 scan chains: 19 in the top and 14 in each bank, of at most
500 flops. ``scan_in[18:0]`` and ``scan_out[18:0]`` serve the top's chains,
and bits ``[19+14*k +: 14]`` serve bank ``k``. Every flop is an SDFHx1, whose
inverting output inverts the data at each stage along a chain, so a pattern
leaves a chain inverted when the chain's length is odd. ``scan_en`` is also
the test enable of every clock gate.

Power
-----

The figures are at the typical corner (TT, 0.7 V, 25 C) on the routed
layouts of release 1.4 (the clean build of 5ed398f), from ``make
power-figures``. The activity is the testbench's sustained workload
(``+test=workload``, seed 1) simulated on the routed netlists, with every pin
annotated from its dump. Full load is the window from 13,918.5 to
15,518.5 ns (1,600 cycles of hits with 25% misses, ``lk_req_valid`` held
high), and idle the window from 16,683.5 to 17,683.5 ns (1,000 cycles with
both ports idle and the configuration held).

=====================  ========  ==========  ==========  ==========
Power (mW)             Standard cells        SRAMs (estimate)
---------------------  --------------------  ----------------------
Part                   Idle      Full load   Idle        Full load
=====================  ========  ==========  ==========  ==========
one bank (mean of 8)   0.363     8.946       0.644       14.176
top's own cells        4.016     8.505       --          --
whole block            6.919     80.076      5.156       113.405
=====================  ========  ==========  ==========  ==========

The idle figure is the card's idle rating. In it every one of the 128 clock
gates of the banks is closed, and 197 of the top's 200 (gates and their
copies). The three that stay open are the output registers' gates of the
response merge and of the AXI read port, the latter with one copy, whose
enable is 1 whenever the output register is empty. The standard cells' idle
power is 8.6% of their full-load power, against the specification's 15%.
Leakage is 0.78 mW of the idle figure at TT, the spares' included, and was
not computed at SS. Release 1.3 drew 7.149 mW at idle and 79.379 mW at full
load, and its top's own cells 3.800 and 8.124 mW; release 1.2 drew 6.975 and
78.667 mW, and its top's own cells 3.626 and 7.378 mW. The top's own cells
draw more since release 1.3 because its tree has more buffers at the lower
placement density and the spine's planned repeaters switch with the buses
they carry.

The SRAM figures are estimates. The SRAM views charge a flat energy on each
clock edge whatever the enables do, so the SRAM columns follow the SRAMs'
clock gating and not their reads and writes. The drop analysis uses the
specification's 4 mW per 256x128 and 1.5 mW per 256x32 instead, 17.5 mW a
bank and 140 mW for the block.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes: 36 groups in each bank
and 52 in the top's spine in release 1.4, each of two INVx2, a BUFx2, two
NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1, a DFFHQNx1 and an
HB1xp67, with a TIELO that holds every input low. Their outputs are open and
their names begin with ``spare_``, so they appear in the routed netlists, the
GDS and the LEF's obstructions like any other cell, draw leakage only, and
time nothing. They are no scan flip-flops and sit on no chain.

Changes at the bank's ports
---------------------------

From release 1.4 the bank's ``fill_resp`` input is one bit, the error flag
that the top sets for SLVERR, DECERR and EXOKAY, and the bank has 787 pins.
Before, it was two bits, of which the bank read bit 1 alone. An AXI read beat
with RRESP = EXOKAY has been an error since release 1.2.1, whose ECO put the
fix in front of the AXI unit's register. Releases 1.2 and 1.2.1 build from
commit 8a6c1e6, where the ECO's scripts run, and release 1.3 from commit
6863c25. Release 1.4's views replace theirs, and a bank of release 1.4 does
not fit a top of an earlier release.

Not analysed
------------

These effects were not analysed at either level, and the integrator should
allow for them.

- Crosstalk. The top was laid out with the layout tool's repair of nets
  against switching neighbours turned off (Tools, Steps), and sign-off
  has no crosstalk check, so neither coupled delay nor glitches on quiet
  nets were measured.
- Electromigration, in the signal wires and in the supply grid. Sign-off
  checks the static drop only.
- Dynamic drop. The grid was checked for static drop at the workload's
  average power, not for the drop during a burst of switching.
- SRAM timing at SS and FF. The kit's SRAM models have a typical view only,
  so every path that starts or ends at an SRAM is timed at SS and FF on
  that view with a 10% derate each way. Those slacks are estimates.
