Own checks on the routed bank and top
=====================================

These are the project's own checks of the specification's targets that the
sign-off command does not measure. ``make checks`` runs them all on the
latest database of each level, and ``make checks-NAME`` runs one. This run
took the routed bank (``build/bank/12_final`` and its hand-off views) and the
routed top (``build/top/12_final.def``), with the scripts at commit f78539d.
The whole set took 11 minutes at 4 threads, most of it the workload on the
netlists for the power check.

=====================  ===================================  ============  ======
Check                  Figure                               Limit         Result
=====================  ===================================  ============  ======
flat timing            setup +46.7 ps, hold +10.3 ps        0 ps          pass
summed IR drop         bank 0.142%, top not run             3% per rail   fail
SLVT share             bank 3.47%, top 20.24%               25%           pass
idle power             18.85 of 90.02 mW, 20.9%             15%           fail
clock-tree slew        bank 81.4 ps, top 58.8 ps at TT      60 ps         fail
scan chain length      longest 448 flops                    500 flops     pass
scan shift             all 14 bank and 131 top chains       --            pass
four-state reset       no unknown control output            --            pass
=====================  ===================================  ============  ======

Timing figures rest on the SRAMs' typical-only views with a 10% derate, so
they are estimates where a path starts or ends at an SRAM.

Flat timing
-----------

The top's final netlist and the bank's routed netlist are linked as one
design, the top's parasitics are extracted from its routed wires, and the
bank's SPEF is read once for each of the eight instances. Each mode (func,
shift) and corner (SS, FF) is timed in a session of its own with the top's
constraints, clocks propagated through both levels.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +46.7       +10.3
func   FF      +206.9      +11.0
shift  SS      +7458.8     +10.3
shift  FF      +7656.6     +11.0
=====  ======  ==========  =========

The worst setup path runs from the AXI address register in the top to
``m_axi_araddr[12]``, and the worst hold path from ``lk_req_key[16]`` to the
front end's skid register. Neither touches a bank port.

The slack at every bank port of all eight instances is in
``build/checks/flat/port_slack.csv`` (785 pins an instance, each mode and
corner), and ``summary.txt`` gives the worst of each bus. This table is the
basis of the bank budget revision. In functional mode the bank ports have at
least 58.8 ps of setup slack at SS and 24.4 ps of hold slack at FF.

========================  ================================  ===============================
Interface                 Worst setup at SS (ps)            Worst hold at FF (ps)
========================  ================================  ===============================
request in                +126.3 (u_bank7, req_key[21])     +104.6 (u_bank6, req_set[3])
request credit out        +360.8 (u_bank3)                  +61.1 (u_bank1)
response out              +125.7 (u_bank7, rsp_flags[1])    +32.0 (u_bank1, rsp_frame[20])
response credit in        +257.3 (u_bank7)                  +100.8 (u_bank1)
read request out          +143.6 (u_bank4, ar_addr[13])     +31.7 (u_bank2, ar_walk[4])
read credit in            +259.1 (u_bank0)                  +90.4 (u_bank2)
fill in                   +117.9 (u_bank0, fill_data[167])  +73.8 (u_bank7, fill_data[266])
configuration in          +143.8 (u_bank3, cfg_base[24])    +120.8 (u_bank1, cfg_base[33])
reset                     +343.2 (u_bank3)                  +89.0 (u_bank5)
scan                      +58.8 (u_bank5, scan_out[1])      +24.4 (u_bank3, scan_in[13])
========================  ================================  ===============================

Five pins of each bank have no constrained path and are left blank in the
table: ``scan_en`` under case analysis, the tied ``bank_id`` and the unread
``fill_resp[0]``.

Before the top was routed, the same check ran on its global-routed database
with parasitics estimated from the placement and gave -53.1 ps of setup on
``m_axi_araddr[47]`` and -68.3 ps of hold at FF from ``lk_req_valid``. On
the routed database both paths meet.

Summed IR drop
--------------

The check adds each rail's drop from the bank's and the top's sign-off
reports. The bank's run gives 0.139% on VDD and 0.142% on VSS. The top has
no sign-off run yet (``build/top/signoff/report.json`` is missing), so the
check fails until it has one.

SLVT share
----------

Cells are counted by threshold flavour in each level's final netlist. Fill
and tap cells are left out, and so are the SRAMs and the bank instances.

=====  ======  =====  =====  ======
Level  RVT     LVT    SLVT   SLVT
=====  ======  =====  =====  ======
bank   26,857  2,462  1,053  3.47%
top    28,769  2,012  7,809  20.24%
=====  ======  =====  =====  ======

Of the top's 7,809 SLVT cells, 6,329 are the timing repair's buffers along
the spine and 646 are clock buffers.

Idle power
----------

The sign-off command gives power for one window only, so the check makes
its own. The testbench's workload runs on the top's final netlist with all
eight banks as the bank's final netlist, in the simulator, with cell models
built from Liberty. The design is dumped from 100 ns before the busy window,
and each window (``busy_start_ns`` to ``busy_end_ns``, ``idle_start_ns`` to
``idle_end_ns``) is read from the dump into its own power session at the
typical corner, on extracted parasitics of both levels. Every pin of the
design took its activity from the dump. The netlist run printed the same
window figures as the RTL run and ended with BENCH PASS. The SRAMs are the
macro group and are left out of both figures.

======  ===============  ======================  ===========
Window  Time (ns)        Standard cells (mW)     SRAMs (mW)
======  ===============  ======================  ===========
busy    13918.5-15518.5  90.02                   113.41
idle    16683.5-17683.5  18.85                   5.16
======  ===============  ======================  ===========

The idle window draws 20.9% of the full-load standard-cell power, against
the specification's 15%, so the check fails. In the idle window the flops
take 9.8 mW of internal power with no data switching, and the clock network
6.8 mW. That is the clock still reaching registers while the port is idle.
Which branches carry it (the bank's free-running port unit, the top's
ungated registers) is not yet broken down. Leakage of the cells is 0.5 mW.

Clock-tree slew
---------------

The SDCs set no clock-path slew limit, so the sign-off limit of 60 ps at the
typical corner applies, and the slow and fast corners are measured only.
The check walks each tree from the clock port through buffers, inverters and
clock gates, and reads the slew at every pin it passes and at every sink
(flops and SRAMs).

=====  ==========  ==========  ==========  =========
Level  SS (ps)     TT (ps)     FF (ps)     Pins
=====  ==========  ==========  ==========  =========
bank   101.5       81.4        72.3        6,558
top    65.5        58.8        56.7        10,052
=====  ==========  ==========  ==========  =========

Both modes give the same figures. In the bank, 18 pins are over 60 ps at
TT, all on the gated branch behind the root clock gate: the inputs of the
leaf buffers ``clkbuf_leaf_*__06678_`` (up to 81.4 ps at
``clkbuf_leaf_0__06678_/A``) and the clock pin of the first data SRAM (64.5
ps), which hangs on the same branch. The sign-off command's own figure of 29.3
ps counts register clock pins only. The tree builder needs a slew target on
that branch, or stronger level-three buffers.

Scan chains
-----------

Each chain is traced from its ``scan_in`` bit to its ``scan_out`` bit in the
final netlist, through buffers and inverters, with the bank's chains passed
through at the top. The bank has 14 chains of 426 to 439 flops and the top
131 chains (19 of its own of 448 flops, and the banks' 112) of 426 to 448.
Every scan flop of each netlist is on a chain.

The simulator then shifts a pseudo-random pattern through every chain of
the bank's netlist and of the top's netlist with all eight banks, at 100
MHz, and checks the 65 bits that come out after each chain's length,
allowing for the inversions along it. All 145 chains delivered the pattern.

Four-state reset
----------------

The testbench ``tests/reset_x`` runs the top's RTL from an unknown state,
holds reset for 16 cycles and leaves all banks idle for 64. The top's
handshakes were low from the second edge of reset, and no control output
(``lk_req_ready``, ``lk_rsp_valid``, ``m_axi_arvalid``, ``m_axi_rready`` and
each bank's ``req_credit``, ``rsp_valid`` and ``ar_valid``) was unknown after
it. INVALIDATE_ALL to the sleeping banks was answered DONE, a lookup in each
bank then read memory and hit, and a second one hit without a read. After a
second INVALIDATE_ALL to the sleeping banks, every key read memory again and
returned the new frame.

Checks seen to fail
-------------------

``make checks-selftest`` runs each check on the bad inputs in
``tests/cases/checks`` and passes only if each fails with its own FAIL line.
It passed, with these lines.

==========================  ============================================================
Bad input                   Result
==========================  ============================================================
400 ps more setup           setup -353.3 ps, worst bank port -341.2 ps
uncertainty (flat timing)
top drop of 2.15% on VDD    3.070% on VDD, bank plus top
top report without VSS      gives no drop for VSS
two SLVT cells of four      50.00% SLVT
idle at 17.5% of busy       17.5% of full-load
20 ps clock-path limit      all three corners of the functional mode over the limit
scan input of a flop tied   chain 9 ends nowhere after u_port.array_btag_q[4][3]
chain taken one flop long   1 of 14 chains did not deliver the pattern
root gate without reset     unknown bank outputs after reset, then no responses
root gate without clear     16 errors, old frames after INVALIDATE_ALL
==========================  ============================================================

Not checked
-----------

The top's IR drop is missing until its sign-off run exists. The flat timing
and the power reuse the bank's hand-off SPEF for all eight instances, as the
bank is one layout. The power figures count no glitches. The clock-slew walk
follows buffers, inverters and clock gates by cell name, and would stop at
any other cell in a tree.

Third run, on the top of run 5
------------------------------

``make checks`` ran again on the routed top of ``thermal_ctx_route_5``
(dc279be, the rebuilt grid) and the bank of ``ctx_bank_route_4``, at 4
threads. The drop sum read both levels' whole sign-off runs, which passed.
Every check passed.

=====================  ==============================================  ============  ======
Check                  Figure                                          Limit         Result
=====================  ==============================================  ============  ======
flat timing            setup +12.1 ps, hold +8.8 ps                    0 ps          pass
summed IR drop         VDD 0.137 + 1.604 = 1.742%,                     3% per rail   pass
                       VSS 0.155 + 1.671 = 1.826%
SLVT share             bank 2.97%, top 19.20%                          25%           pass
idle power             6.99 of 77.40 mW, 9.0%                          15%           pass
clock-tree slew        bank 49.3 ps, top 49.4 ps at TT                 60 ps         pass
scan chain length      longest 448 flops (top), 439 (bank)             500 flops     pass
scan shift             all 14 bank and 131 top chains                  --            pass
four-state reset       no unknown control output                       --            pass
=====================  ==============================================  ============  ======

The worst flat setup is now a scan output in functional mode,
``u_bank5/scan_out[0]`` to ``scan_out[89]`` at SS (+12.1 ps), where the
second run had +35.7 ps. The bank's worst functional port is the request key
(+114.6 ps at ``u_bank3/req_key[25]``). The whole per-port table is kept in
``runs/flat_port_slack_1.csv`` beside the first port budget, as the basis of
its revision. The self-test of the checks was not run again, because no
check script changed.

Fourth run, in the clean rebuild
--------------------------------

``make signoff`` in a clean checkout of a9e9ced ran ``make checks`` last,
on both levels as that run rebuilt them (``clean_rebuild.rst``). Every check
passed, with the figures of the third run, since both layouts came out the
same::

    PASS flat_timing: setup 12.1 ps, hold 8.8 ps, worst bank port 12.1 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS ir_drop_sum: 1.826% on VSS, bank plus top (limit 3.0%)
    PASS slvt_share: 19.20% SLVT at top, the highest level (limit 25.0%)
    PASS idle_power: idle 6.988 mW is 9.0% of full-load 77.401 mW in standard cells, SRAMs left out (limit 15.0%)
    PASS clock_slew: all 12 sessions within their limits
    PASS scan_shift: all 2 sessions within their limits
    PASS reset_x: all 1 sessions within their limits
    PASS checks: every own check passed

The self-test of the checks was not run again, because no check script
changed.

Fifth run, on the layouts of the revised budget
-----------------------------------------------

The checks ran on the bank of ``ctx_bank_route_5`` and the top of
``thermal_ctx_route_6``, both on the bank's port budget version 2, with the
scripts at 685b8bf and 4 threads. The summed drop read both levels' whole
sign-off runs of those layouts. Every check passed.

=====================  ==============================================  ============  ======
Check                  Figure                                          Limit         Result
=====================  ==============================================  ============  ======
flat timing            setup +47.0 ps, hold +11.7 ps                   0 ps          pass
summed IR drop         VDD 0.148 + 1.604 = 1.753%,                     3% per rail   pass
SLVT share             bank 10.13%, top 14.77%                         25%           pass
idle power             7.78 of 80.34 mW, 9.7%                          15%           pass
clock-tree slew        bank 59.0 ps, top 56.0 ps at TT                 60 ps         pass
scan chain length      longest 448 flops (top), 439 (bank)             500 flops     pass
scan shift             all 14 bank and 131 top chains                  --            pass
four-state reset       no unknown control output                       --            pass
=====================  ==============================================  ============  ======

The worst bank port in flat timing is now ``u_bank1/scan_in[1]`` for setup
(+60.8 ps at SS) and ``u_bank3/scan_out[13]`` for hold (+29.2 ps at FF).
The per-port table is ``runs/flat_port_slack_2.csv``, and
``runs/budget_revision.rst`` compares it with the first.

The bank's SLVT share rose from 3.0% to 10.1%, since its repair now keeps
20 ps of setup margin, and its idle power from 0.32 to 0.45 mW, mostly
leakage of the faster cells. The bank's clock-tree slew rose from 49.3 to
59.0 ps at TT, at ``clkbuf_2_1__f_clk/A``, 1 ps under the limit. The self-test
of the checks was not run again, because no check script changed.
