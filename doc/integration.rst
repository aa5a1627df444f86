Integration notes
=================

Thermal-CTX is delivered as one hard macro, ``thermal_ctx``, with the eight
copies of the bank ``ctx_bank`` already placed and routed inside it. The chip
integrator places the macro between the packet pipeline on its west side and
the host interface on its east side, feeds its power mesh, and drives one
clock and one reset.

Views
-----

Every view is built by make from the checkout, under ``build/``. None is
committed.

============  ===========================================================  =============================================================
View          Bank                                                         Top
============  ===========================================================  =============================================================
GDS           ``build/bank/views/ctx_bank.gds``                            ``build/top/views/thermal_ctx.gds``
LEF abstract  ``build/bank/views/ctx_bank.lef``                            ``build/top/views/thermal_ctx.lef``
Liberty       ``build/bank/views/ctx_bank_slow.lib`` (and typical, fast)   ``build/top/views/thermal_ctx_slow.lib`` (and typical, fast)
netlist       ``build/bank/views/ctx_bank.v``                              ``build/top/views/thermal_ctx.v``
SPEF          ``build/bank/views/ctx_bank_slow.spef`` (and typical, fast)  ``build/top/views/thermal_ctx_slow.spef`` (and typical, fast)
SDC           ``constraints/ctx_bank/*.sdc``                               ``constraints/thermal_ctx/*.sdc``
============  ===========================================================  =============================================================

Each Liberty view of either level is written in a session that has only its
own corner loaded, with no driving cell on the input ports (the bank's from
constraints without it, the top's with ideal drivers set over its own). With
several corners loaded, the bank's fast view took the slow clock-to-output
delay, which would hide hold misses at the top. ``make top-views`` writes the
top's views, and ``make bank-views`` the bank's.

Outline and pins
----------------

The die is 731.484 x 302.670 um. The lookup port (``lk_*``), ``clk`` and
``rst_n`` are on the west edge at the spine, and the AXI read port
(``m_axi_*``) is on the east edge at the spine. Scan pins of the top's own 19
chains and of ``u_bank0`` and ``u_bank4`` are on the west edge, the other
banks' scan pins on the east edge. Signals use M1 to M7. M8 and M9 carry
the supply mesh, which the integrator feeds at bump sites on M9 with a pitch
of 50 um for each rail, on a checkerboard with the VSS bumps 25 um from the
VDD bumps in x and y. Each bump is taken as a 16 um pad that joins every M9
strap of its net under it.

Clock and reset
---------------

``clk`` is the only clock: 1.0 GHz in functional mode and 100 MHz in scan
shift. The port budgets count from the mean clock arrival at the block's
registers, so the integrator balances ``clk`` to that mean and not to the
pin. ``rst_n`` is synchronous and active low, and must be held low for at
least 16 cycles. The handshake outputs fall at the first edge that samples it
low, and ``lk_req_ready`` rises within 8 cycles after it is sampled high.

Constraints
-----------

The integrator's budgets are the specification's: 400 ps of the cycle
outside the block at each ``lk_*`` input and output, 550 ps at each
``m_axi_*`` input and output, and 2.0 ns at every port in scan shift. The
clock uncertainty is 30 ps for setup and 8 ps for hold in both modes.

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

Each bank's SRAMs are modelled for static drop at 4 mW for each 256x128 and
1.5 mW for the 256x32. These are estimates from the SRAM models, which have
only a typical view. The specification shares the 3% drop on each rail as
1.0% inside the bank and 2.0% in the top.
