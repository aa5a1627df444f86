Release 1.2.1: EXOKAY as a read error, by spares on the routed top
==================================================================

Release 1.2.1 takes an AXI read beat with RRESP = EXOKAY as an error, like
SLVERR and DECERR: its lookups are answered BUS_ERROR and nothing is cached
from it. It is a metal-only ECO on release 1.2's routed top, made by
``flow/thermal_ctx/eco.tcl`` on the database that ``make`` rebuilds from the
checkout, with the change to the RTL, the reference model and the bench as
patches in ``eco/``. The specification's Spare cells and ECOs section gives
the plan and why the fix goes at the top, in front of the AXI unit's
``fill_resp[1]`` register.

Function
--------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/src``
and applies the three patches there, refusing any that needs fuzz. The RTL
patch registers ``fill_resp`` as ``{rresp[1] | rresp[0], rresp[0]}``, so
EXOKAY reaches the banks as DECERR. The reference model takes any RRESP but
OKAY as an error. The bench's case of a primary read with EXOKAY, SLVERR and
DECERR now expects BUS_ERROR for EXOKAY too, and reads the bucket once more to
show that nothing was cached, and two new cases come in:

- EXOKAY on an overflow read, in the merge run, with a second lookup of the
  key and a lookup of another key of the same bucket waiting on the walk; in
  a second round the overflow read is held until the other key has its
  answer, and a third lookup joins while the read is out;
- EXOKAY on a beat that an INVALIDATE_KEY makes the walk throw away, in the
  invalidate run, for a primary read (three reads expected) and an overflow
  read (one primary and two overflow reads).

Each new case fails the run if it is not reached. The crossed runs are kept
as make targets that expect their failure (``make eco-cross``, in CI):

================================  ===========================================  ==================
Run                               Result                                       Failing runs
================================  ===========================================  ==================
patched RTL, patched bench        bench PASS, 15 of 15 (``make eco-bench``)    none
frozen RTL, patched bench         fails, as expected                           errors, merge,
                                                                               invalidate, random
                                                                               seeds 1 and 2
patched RTL, locked bench         fails, as expected                           errors
================================  ===========================================  ==================

From the crossed runs::

    fail run/test=errors: ... edge 111: response tag 6 HIT frame 75d8df61364f7 flags 74 fits no open packet:   (frozen RTL; allowed: BUS_ERROR)
    fail run/test=merge: ... edge 6959: response tag 58 HIT frame 283409b32537f flags 8a fits no open packet:   (the new overflow case)
    fail run/test=invalidate: ... edge 5988: response tag 594 HIT frame d517c9829fd8b flags 45 fits no open packet:
    fail run/test=errors: ... edge 111: response tag 6 BUS_ERROR fits no open packet:                           (patched RTL; allowed: HIT)

The simulator stops a run at its first error, so in the crossed run of the
frozen RTL the later halves of the new cases are not reached. Each of them
was also run alone against the frozen RTL and failed there. The hold that each
new case relies on was broken once in a scratch copy, and both cases then
failed on the patched RTL ("not reached" and a read count).

Layout
------

The script found the two ``fill_resp`` registers and the nearest spare group
with a free NOR2 and inverter, cleared the dont_touch mark on those two cells
and their tie net, and wired the OR in front of ``fill_resp[1]``::

    eco: u_axi.fill_resp\[1\]$_DFF_P_ D on net27587, u_axi.fill_resp\[0\]$_DFF_P_ D on net27590
    eco: group 29, spare_29_nor2_0 and spare_29_inv_0, 15.6 um from the register
    eco: touched nets net27587, net27590, spare_29_low, eco_resp_error_n, eco_resp_error
    [INFO DRT-0199]   Number of violations = 0.

==============================  ==========================  =====================================
Cell or net                     Where (um)                  Change
==============================  ==========================  =====================================
``u_axi.fill_resp[1]``          656.6, 167.7 (SDFHx1, SL)   D from ``eco_resp_error``
``spare_29_nor2_0``             672.7, 167.7 (NOR2x1, R)    A on RRESP bit 1, B on bit 0
``spare_29_inv_0``              671.4, 167.7 (INVx2, R)     A from the NOR2, Y to the register
``net27587``                                                RRESP bit 1 after its hold cell: loses
                                                            the register's D, gains the NOR2's A
``net27590``                                                RRESP bit 0 after its hold cell:
                                                            gains the NOR2's B
``spare_29_low``                                            the group's tie net loses three inputs
``eco_resp_error_n``                                        new, NOR2 to inverter
``eco_resp_error``                                          new, inverter to the register
==============================  ==========================  =====================================

The incremental global route and the detailed route took 2 s, and the DEF of
the ECO differs from release 1.2's in these five nets alone (a net-by-net
comparison of the two DEFs' NETS sections): the router took up no neighbour.

Sign-off
--------

``signoff/thermal_ctx_eco.toml`` shares the top's settings, names the patched
copy's design description, takes the resynthesised patched RTL as
``files.synth``, and has a frozen table whose start is release 1.2's final DEF
(sign-off's own layout tool cannot read the flow's database, whose schema is
newer). It keeps the ports, placement, base layers, clock tree, pins, pin order
and outline, and its goals are no cell added, removed, resized or moved and at
most 10 rerouted nets.

The working run (``signoff run signoff/thermal_ctx_eco.toml --record``, on
the sources of 0872e9b) gave SIGNOFF PASS with 30 checks, and the release run
with the release bars is in ``release_1.2.rst``::

    PASS  frozen       7 of 7 items passed, 392 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS thermal_ctx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

======================  =========================================================
Item                    Result
======================  =========================================================
frozen                  ports, placement, base layers, clock tree, pins, pin
                        order and outline: 0 changes each
cells added, removed,   0, 0, 0, 0 (at most 0 each)
resized, moved
nets rerouted           5 (at most 10)
equivalence             the ECO's netlist against the resynthesised patched RTL:
                        133 of 133 outputs, 8,512 of 8,512 registers' next
                        states, clocks and resets, 5,192 of 5,192 macro inputs
                        proved equal
rtl                     the same counts proved equal to the patched RTL
bench, gate simulation  the patched bench's 12 runs pass on the RTL, and on the
                        synthesised and the final netlist from three random
                        starts and from all ones
slack                   setup +25.9 ps, hold +3.9 ps, the same paths and figures
                        as release 1.2's top
======================  =========================================================

The new paths, from ``make eco-paths`` on the sign-off run's parasitics, each
corner in a session of its own:

===========  ================================  ==========  ==========
Corner       Path                              Setup (ps)  Hold (ps)
===========  ================================  ==========  ==========
SS           ``m_axi_rresp`` to the register   +41.9       +145.0
FF           ``m_axi_rresp`` to the register   +230.7      +52.9
===========  ================================  ==========  ==========

At SS the setup path runs from ``m_axi_rresp[1]`` through its port buffer and
hold cells to the NOR2 and the inverter, against 550 ps of outside budget.
At FF the hold path is ``m_axi_rresp[0]``'s, through one HB4 hold cell
(55.0 ps), the NOR2 (11.2 ps) and the inverter (8.4 ps). The two spares
added about 20 ps to the register's hold side and took about as much from
its setup side, which had room.

The spare check of the ECO's layout (``make eco-spares``, which allows two
joined spares) passed: the two joined cells are named, and every other group
still meets both reaches::

    in use: spare_29_inv_0 (eco_resp_error, eco_resp_error_n)
    in use: spare_29_nor2_0 (eco_resp_error_n, net27587, net27590)
    PASS spares: thermal_ctx, 50 groups within 48 um of every cell and 30 um of every register of u_front u_axi u_merge

How many paths a fix at a spare's full reach could serve, on release 1.2's
sign-off parasitics at SS (``make eco-reach``): a one-gate fix at the bank's
24 um needs about 90 ps of setup slack, and at the top's 30 um about 110 ps::

    ctx_bank: 12841 timed register inputs at SS, worst 31.8 ps
      12744 of 12841 (99.2%) have at least 90 ps of setup slack
    thermal_ctx: 22168 timed register inputs at SS, worst 39.6 ps
      22017 of 22168 (99.3%) have at least 110 ps of setup slack

The views of release 1.2.1 (``make eco-views``) keep release 1.2's LEF. The
Liberty views differ in the arcs of ``m_axi_rresp`` (setup up to 125 ps more
at SS across the tables, hold as much easier) and by at most 3.4 ps in those
of ``m_axi_araddr``, ``m_axi_rid`` and ``m_axi_rdata``.

Not checked
-----------

The frozen check compares the ECO with release 1.2 as make rebuilds it; that
the rebuild equals the released layout rests on the MD5 of the final DEFs in
``release_1.2.rst``. The ECO joined no spare flip-flop, so the rule for its
clock (a leaf of the right gate) was not exercised. The cross runs stop at
their first error, so they show the first EXOKAY case of each run failing,
not every case.
