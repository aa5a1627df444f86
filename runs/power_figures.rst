Idle and full-load power, clean rebuild at a9e9ced
==================================================

These are the block's idle and full-load power figures for the hand-off. The
idle figure is the card's idle rating: the lookup and AXI ports idle, the
configuration held, and every clock gate left to its own enable. We give one
bank, the top's own cells and the whole block, with the standard cells and
the SRAMs apart.

``make power-figures`` ran on the clean rebuild of a9e9ced
(``clean_rebuild.rst``), with ``BANK_OUT`` and ``CHECKS_OUT`` pointing into
that run's build folder. It does not simulate again. It reads the dump that
the idle power check wrote in the same build (``own_checks.rst``, fourth
run) and gives each window its own power session, which sources the check's
session and then adds up each bank and the top's own cells. The two sessions
ran side by side at two threads each and took 2 minutes 30 seconds. The table goes to
``power_figures.csv`` and ``power_figures.txt`` in the output folder
(``build/power`` unless ``POWER_OUT`` is given), and the clock gates to
``clock_gates.csv``.

Conditions
----------

========================  ====================================================================
Item                      Value
========================  ====================================================================
corner                    typical: the kit's TT cell libraries (RVT, LVT and SLVT, 0.7 V,
                          25 C) and the SRAMs' only views (0.7 V, 25 C)
netlists                  the top's routed netlist, written from ``12_final.def``, and the
                          bank's hand-off netlist in all eight places
parasitics                the top's extracted from its routed wires, the bank's typical SPEF
                          view read once for each instance
activity                  the testbench's workload (``+test=workload``, seed 1) on those
                          netlists in the simulator, 1.0 ns clock, ending with BENCH PASS;
                          all 1,204,770 pins annotated from the dump, none left over
full-load window          13,918.5 to 15,518.5 ns, 1,600 cycles of hits with 25% misses,
                          ``lk_req_valid`` held high, 0.897 lookups per cycle
idle window               16,683.5 to 17,683.5 ns, 1,000 cycles, from 50 cycles after the
                          block went quiet
========================  ====================================================================

Results
-------

The bank row is the mean of the eight instances. The whole block is the top's
own cells plus all eight banks, and the target checks that the parts add up
to the session's own totals. The eight banks draw 8.56 to 9.02 mW of
standard-cell power at full load (``u_bank6`` the highest) and 0.323 to 0.324
mW at idle.

=====================  ============  ============  ============  ============  =============
Power (mW)             Std idle      Std full      SRAM idle     SRAM full     Std idle /
                                                   (estimate)    (estimate)    full
=====================  ============  ============  ============  ============  =============
one bank               0.323         8.679         0.644         14.168        3.7%
top's own cells        4.401         7.966         none          none          55.2%
whole block            6.988         77.401        5.156         113.343       9.0%
=====================  ============  ============  ============  ============  =============

The specification's idle target is met: 6.99 mW of standard-cell power at
idle is 9.0% of the 77.40 mW at full load, against at most 15%. With the SRAM
leakage, the block draws 12.14 mW at idle and 190.74 mW at full load.

Standard cells by component:

=====================  ========  =========  =======  ========  =========  =======
Standard cells (mW)    Idle                            Full load
---------------------  ----------------------------  ----------------------------
Part                   Internal  Switching  Leakage  Internal  Switching  Leakage
=====================  ========  =========  =======  ========  =========  =======
one bank               0.200     0.090      0.034    6.288     2.363      0.029
top's own cells        2.732     1.497      0.172    4.071     3.736      0.159
whole block            4.333     2.213      0.442    54.372    22.642     0.387
=====================  ========  =========  =======  ========  =========  =======

SRAMs by component (estimates, see below):

=====================  ========  =========  =======  ========  =========  =======
SRAMs (mW)             Idle                            Full load
---------------------  ----------------------------  ----------------------------
Part                   Internal  Switching  Leakage  Internal  Switching  Leakage
=====================  ========  =========  =======  ========  =========  =======
one bank (5 SRAMs)     0         0          0.644    13.474    0.050      0.644
whole block (40)       0         0          5.156    107.789   0.399      5.156
=====================  ========  =========  =======  ========  =========  =======

Over the whole block the standard cells split into sequential 44.64, clock
network 23.65 and combinational 9.11 mW at full load, and into clock network
3.20, combinational 2.19 and sequential 1.60 mW at idle.

SRAM figures
------------

The SRAMs have typical views only, and their power data is a placeholder. Both
macros charge a flat 1.345 pJ on each clock edge, whatever the chip enable
and write enable do, and 128.9 uW of leakage, the same for the 256x128 and the
256x32. A macro whose clock runs every cycle therefore draws 2.69 mW at 1.0
GHz plus its leakage, which is what the full-load window shows, since every
bank's root gate was open in every cycle of it. So the SRAM columns measure
the clock gating of the SRAMs and not their reads and writes, and every SRAM
figure above is an estimate. For comparison, the estimate used for the drop
analysis is 4 mW per 256x128 and 1.5 mW per 256x32, which is 17.5 mW a bank
and 140 mW for the block, against 14.17 and 113.34 mW from the views.

Clock gates at idle
-------------------

Every gate is an ``ICGx1`` behind ``ctx_clock_gate``, and synthesis added
none. A gate counts as closed when its gated clock did not toggle in the
window, and in every closed gate the enable was also low for the whole
window. All 128 gates of the banks and 118 of the top's 120 were closed at
idle. The last column gives the share of cycles in which a gate passed the
clock at full load, as a mean over its instances. Every enable also holds the
registered reset, which the tables leave out.

Gates of each bank:

================================  =========  ==========================================  =====  ======  =========
Gate                              Module     Enable                                      Count  Idle    Full load
================================  =========  ==========================================  =====  ======  =========
``u_root_gate``                   ctx_bank   busy state, request or fill just captured,  1      closed  100.0%
                                             ``cfg_clear``
``u_port.u_in_gate``              bank_port  ``req_valid``                               1      closed  11.2%
``u_port.gen_array[*].u_gate``    bank_port  write of its input FIFO entry               7      closed  0.2%
``u_port.gen_queue[*].u_gate``    bank_port  write of its response queue entry           4      closed  0.0%
``u_port.u_rsp_gate``             bank_port  ``send``                                    1      closed  11.0%
``u_port.u_ar_gate``              bank_port  ``read_valid``                              1      closed  2.5%
``u_port.u_fill_gate``            bank_port  ``fill_valid``                              1      closed  2.5%
================================  =========  ==========================================  =====  ======  =========

Gates of the top:

==========================================  =========  ==============================  =====  ======  =========
Gate                                        Module     Enable                          Count  Idle    Full load
==========================================  =========  ==============================  =====  ======  =========
``u_front.u_input_gate``                    ctx_front  ``input_load``                  1      closed  89.8%
``u_front.u_hash_gate``                     ctx_front  ``input_valid && hash_free``    1      closed  89.8%
``u_front.u_skid_gate``                     ctx_front  ``skid_load``                   1      closed  0.4%
``u_front.g_queue[*].g_entry[*].u_gate``    ctx_front  write or shift of its entry     32     closed  2.9%
``u_merge.g_bank[*].g_entry[*].u_gate``     ctx_merge  write of its FIFO entry         64     closed  1.4%
``u_merge.g_own_entry[*].u_gate``           ctx_merge  write of its entry              2      closed  0.0%
``u_merge.u_output_gate``                   ctx_merge  ``advance``                     1      open    100.0%
``u_axi.g_bank[*].g_slot[*].u_gate``        ctx_axi    write of its AR slot            16     closed  1.3%
``u_axi.u_fill_gate``                       ctx_axi    ``m_axi_rvalid``                1      closed  19.7%
``u_axi.u_output_gate``                     ctx_axi    ``advance``                     1      open    100.0%
==========================================  =========  ==============================  =====  ======  =========

The two output gates stay open at idle because ``advance`` is
``!valid || ready``, which is 1 whenever the output register is empty, so
the ``lk_rsp`` and AR data fields (123 flops) load every cycle. A separate
session on the same dump, not kept, put those flops at 0.17 mW in the idle
window, so they explain little of the top's 4.40 mW. The response queue
entries of the bank and the top's own-response entries never opened in the
full-load window, because every bank response found a credit and went
straight out, and the window held no configuration packets.

Where the idle power goes
-------------------------

With every bank gate closed, a bank draws 0.32 mW at idle: its free-running
branch, which clocks ``bank_port``'s own registers and every gate's clock
input, and its leakage. The top's own cells take 4.40 of the block's 6.99 mW
at idle. The clock network takes 3.20 mW of the block's idle figure, and the
top's twelve highest cells in the idle window are all leaf buffers of its own
free-running tree, which reaches each of its 120 gates and its ungated
registers, at 19 to 26 uW each, for example::

     6.429348e-06 1.941863e-05 4.084603e-08 2.588882e-05 clkbuf_leaf_43_clk
     6.420512e-06 1.684548e-05 4.084603e-08 2.330683e-05 clkbuf_leaf_21_clk

Not checked
-----------

The figures are at the typical corner only. The SRAM views exist at no other
corner, and the standard cells' leakage at the slow corner (0.63 V, 100 C)
was not computed. The figures count no glitches, because the netlists ran
without cell delays. The bank's typical SPEF stands for all eight instances,
as the bank is one layout. The switching power of a net that crosses a
bank's boundary is booked to the cell that drives it, in the bank or in the
top. The dump is reused from the power check, so the figures hold for that
check's netlists only, and the target refuses a dump older than either
netlist.

Second run, on the layouts of the revised budget
------------------------------------------------

``make power-figures`` ran again on the layouts of ``ctx_bank_route_5`` and
``thermal_ctx_route_6``, after the idle power check had simulated the
workload on their netlists. The windows, corner and activity source are as
above, with 100% of the pins annotated. The clock gates closed at idle are
the same: all 128 of the banks and 118 of the top's 120.

=====================  ============  ============  ============  ============  =============
Power (mW)             Std idle      Std full      SRAM idle     SRAM full     Std idle /
                                                   (estimate)    (estimate)    full
=====================  ============  ============  ============  ============  =============
one bank               0.452         9.084         0.644         14.174        5.0%
top's own cells        4.171         7.674         none          none          54.4%
whole block            7.784         80.343        5.156         113.390       9.7%
=====================  ============  ============  ============  ============  =============

The bank's idle power rose from 0.32 to 0.45 mW, of which 0.05 mW is the
leakage of the faster cells that the bank's repair now uses (0.085 mW of
leakage against 0.034), and its full-load power from 8.68 to 9.08 mW. These
figures are the ones in the README and the integration notes.
