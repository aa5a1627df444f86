ctx_bank, first synthesis
=========================

The bank's RTL at commit 22648ee was synthesized at the slow corner with RVT
cells only, against the functional constraints (1.0 ns, 600 ps outside every
port). ``make bank-synth`` runs it in about 6 s at 8 threads.

Result
------

==========================  ==============
Item                        Count
==========================  ==============
cells                       27,679
flops (DFFHQNx1, x2, x3)    6,647 (6,593, 44, 10)
clock gates (ICGx1)         2
tie cells                   17
cell area                   4,079 um2
SRAM area by Liberty        5,848 um2
==========================  ==============

Synthesis estimated the clock met with 3 ps to spare. The estimate's latest
path ran from ``u_port.fill_walk_q[3]`` to the chip enable of slot 0's SRAM.

The cell count is 6% over the plan's 26,000 and the flop count 5% under its
7,000, so ``WALKS`` stays at 16.

Size of the bank
----------------

The core was sized from this netlist for 54% use at 1.5:1.

=========================================  ==========
Item                                       um2
=========================================  ==========
cells                                      4,079
scan flops in place of plain ones          485
taps and end caps (2,741 at 0.029)         80
SRAMs by LEF                               5,969
total                                      10,613
core at 54%                                19,653
=========================================  ==========

That gives a core of 171.72 x 114.48 um (3,180 sites by 424 rows) and a die
of 173.88 x 116.64 um with a margin of 1.08 um. The floorplan check then read
54.0% at the floorplan with the scan flops in.

Issues found
------------

Scan chains. 6,647 flops over 450 gives 15 chains, while the package and the
RTL carry 16 (``BANK_CHAINS``). The flow stitches all 16 ports, so the chains
hold 407 to 416 flops. Either the port width or the rule in the specification
should be brought in line.

Reads past the end. ``bank_port.sv`` lines 136 to 140 read seven-entry arrays
(``array_op_q`` and the others) with an index that can reach 7. Simulation
gives x there and the netlist any value, so the equivalence check has to take
the reference's x as a don't-care. A power-of-two depth, or a guarded index,
would remove that.

Port estimate. A trial on the RTL before its commit counted the clock tree's
delay against the output ports and missed the clock by 30 ps on ``rsp_frame``. The
port budgets count from the mean clock arrival, so the tree cancels there, and
the synthesis script now leaves it out of the estimate. Log lines of both are
in ``tools/logs/ctx_bank_place.txt``.
