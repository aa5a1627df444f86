ctx_bank, clock tree to sign-off
================================

.. image:: ctx_bank_route.png

The bank went from its placed database (RTL at 840adf7) through the clock
tree, repair at SS and FF, global and detailed routing, fill, the GDS and the
hand-off views (``make bank-final bank-gds bank-report bank-views``), and then
through a whole sign-off run. The layout stages take about a minute and a
half at 8 threads in all, and detailed routing about 8 s of that. The picture
is the routed bank: the SRAMs on the south edge, the two channels, and the
logic in the band and the east column.

Clock tree
----------

The tree has 6,133 sinks and is built in 6 levels. With the tree builder's
own choice of RVT buffers it came out at about 275 ps of insertion at SS,
against the specification's 200 ps, so the tree is built of SLVT buffers
(208 of them, under 1% of the cells). Clock wires are estimated with M5's
resistance and routed on M4 to M6.

The five SRAMs are taken off the clock before the tree is built and put
back on it afterwards. First each went on the leaf net nearest its clock
pin. Its pin load made it about 30 ps later than the registers, and hold
repair then needed 1,579 buffers, most of them on the write data. Each SRAM
now hangs on the net that feeds that leaf buffer, one level up, which
brought it to 1,252.

==============================  ===========  ============
Figure (sign-off)               Value        Limit
==============================  ===========  ============
insertion at SS (mean)          178.7 ps     200 ps
insertion at TT, FF (mean)      134.6, 111.  9 ps
skew over all registers         36.0 ps
port registers from the mean    8.8 ps       30 ps
clock-pin slew at TT            29.3 ps      60 ps
==============================  ===========  ============

Routing
-------

The first global route used capacity adjustments of 0.45 on M2, 0.35 on M4
and 0.2 to 0.25 on the rest, and ended 5,686 tracks over the adjusted
capacity, none over the real one. The congestion map put nearly all of it on
the horizontal layers, at the mouth of the second SRAM channel and in the
band above the second pair and the tag SRAM (x from 70 to 115 um, y from 50
um up), where the fill beat runs west to the SRAMs' write pins. The vertical
layers were at 20 to 35%. The adjustments are now 0.3 on M2, 0.25 on M4,
0.15 on M6 and 0.2 and 0.15 on M3 and M5. That leaves 1,027 tracks over the
adjusted capacity, again none over the real one, with the tightest spot at
112% of what the router expects to fill.

The first detailed route ended with two spacing faults on M4, between the
second and third data SRAMs and between the fourth and the tag SRAM. The
floorplan had placed them back to back half a site apart, and their M4
obstructions reach their edges. They now keep 0.216 um apart. The route then
closed with no fault in eight iterations.

=================================  ===========  ===========
Figure                             First try    Final
=================================  ===========  ===========
tracks over adjusted capacity      5,686        1,027
router violations                  2            0
hold buffers behind the tree       1,579        1,252
=================================  ===========  ===========

Timing
------

Sign-off timed the routed bank on extracted wires, with 5% derates, 10% on
the SRAMs and the specification's uncertainties. TNS is 0 in every mode and
corner.

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +48.2       +19.3
func     TT      +131.8      +13.5
func     FF      +169.6      +9.9
shift    SS      +7,048.2    +19.3
shift    FF      +7,169.6    +9.9
=======  ======  ==========  =========

The worst setup path runs from ``req_key[6]`` to ``u_port.in_key_q[6]``, and
the worst output from ``u_port.rsp_frame[49]`` to its port (+70.2 ps). The
worst hold is ``fill_data[357]`` into ``u_port.fill_data_q[357]`` at SS and
lies on the fill capture at FF too. The layout's own report, on the same
extraction, read +36.0 ps of setup and +9.7 ps of hold.

Port budgets
------------

``build/bank/reports/ports.rpt`` gives each port's worst bit in the
functional mode at SS and FF. Each port has 600 ps outside the bank, so 400 ps
of the cycle are inside, and the 30 ps of uncertainty, the register's setup
time and its clock offset from the mean come out of them. What an interface
uses is 400 ps less its worst slack at SS.

=================================  ===========  ===========  ==========
Interface                          Worst port   Slack (ps)   Used (ps)
=================================  ===========  ===========  ==========
request in                         req_key      +36.0        364
request credit out                 req_credit   +121.3       279
response out                       rsp_frame    +43.2        357
response credit in                 rsp_credit   +177.5       223
read request out                   ar_addr      +47.9        352
read credit in                     ar_credit    +202.7       197
fill in                            fill_valid   +64.9        335
configuration and bank number in   cfg_base     +138.4       262
reset in                           rst_n        +117.2       283
=================================  ===========  ===========  ==========

The request inputs use the most. The fill valid goes straight into the
enable of the fill capture gate, whose clock pin sits near the root of the
tree, so it has less time than a register's input. At FF every port has at least
165 ps of slack. The revision of the budget waits for flat slack across the
top.

Sign-off
--------

The whole run (``signoff run -j 8 signoff/ctx_bank.toml --record``) took
16 minutes and ended ``SIGNOFF FAIL``, with 25 checks passed and two failed,
both of the testbench::

    FAIL  coverage     1 of 3 items passed, 556 s
            fail lines: 88.591 % (at least 90), 396 of 447 covered
            fail branches: 86.082 % (at least 90), 167 of 194 covered
    FAIL  mutants      0 of 2 items passed, 962 s
            fail all: 50 % (at least 85), 15 of 30 caught (2 others proved equivalent)
            fail control: 35 % (at least 70), 7 of 20 caught (1 others proved equivalent)

The uncovered lines and the surviving mutants lie in the invalidation path,
the keyed waiters and the root gate's enable, which the workload run that
sign-off runs does not reach or check. Both stand in ``signoff/pending``.
Every layout and timing check passed, and so did the bench, the gate-level
simulation of the synthesized and the final netlist, both equivalence
proofs, power (35.5 mW at TT, 27.6 mW of it the SRAMs' estimate) and static
IR drop (0.14% on each rail, against the bank's 1.0%).

The first whole run failed for two other reasons, now mended. The bank's
bench file list lacked the three packages that the testbench imports, so
nothing of the bench built, and ``fill_resp[0]`` is unread, because a read
is in error exactly when RRESP bit 1 is set. That input is now listed with
its reason in ``signoff/ctx_bank.toml``. The bench figures in
``runs/signoff.csv`` came from the testbench as it stood in the work tree
during the run.

Checks
------

The router's own checker, sign-off's routing check and the DRC deck found
nothing, and the GDS matched the database wire for wire. The DRC deck ran on
44 of the die's 216 windows. The SRAMs have no layout in the kit and are
empty cells in the GDS, so LVS and DRC took them by their LEF pins. Routed
hold at FF (+9.9 ps) leaves less than the 15 ps that repair aimed for, and
the flat timing of the top may take a few more picoseconds of it. The
router's lines behind this record are in ``tools/logs/ctx_bank_route.txt``.
