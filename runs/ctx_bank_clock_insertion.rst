ctx_bank, clock insertion at SS
===============================

The top aligns its registers with the banks' registers, so its mean clock
insertion is the trunk's arrival at a bank clock pin (about 211 ps at SS)
plus the bank's own insertion. To bring the top's mean from 363.9 ps down to
340 ps, the bank's insertion at SS must fall by at least 25 ps on the routed,
extracted layout. This run takes out one cause. It does not reach the 25 ps,
and its layout fails the clock-slew check at SS, so it cannot land as it is.
The flow keeps the bank's tree of release 1.1.

Cause
-----

We walked the release 1.1 tree from the clk port through every buffer and
gate, with the SS libraries and ``ctx_bank_slow.spef`` (late arrival with
derate, ideal port). The tree builder's root buffer, a BUFx16f ahead of the
root gate, takes 20.5 ps before the root gate. Below the gate the tree has a
root buffer of its own (BUFx12f, fanout 3) and three more levels of small
fanout before the leaves::

    level 0  clkbuf_0_clk (BUFx16f)                    in   2.7 ps
    level 1  root gate and two free-running branches   in  23.2 ps
    level 2  gated root buffer (BUFx12f)               in  45.6 ps
    level 3  15 cells                                  in  81.7 ps
    level 4  28 cells                                  in 107.2 ps
    level 5  165 leaf buffers                          in 142.2 ps
    level 6  5,123 registers                           at 175.1 ps

Fix
---

The tree stage (``flow/ctx_bank/cts.tcl``) takes the root buffer out after
the tree is built. Its loads (the root gate and the two free-running branch
buffers) move onto the clk net, so the port drives them itself. Every register
is then one level nearer the port, and the tree below the gate is unchanged.
With the same input the tree builder gave the same tree, and the stage took
out ``clkbuf_0_clk`` alone.

The saving is 15 ps in the timing view and 9.7 ps at sign-off. Sign-off puts
the bank constraints' BUFx4 on clk, and that BUFx4 now drives 42 um of wire
to the root gate instead of one buffer pin. For the same reason the port net
fails the clock-slew limit at SS::

    clock_slew/bank_func_SS: FAIL clock_slew func SS: 66.1 ps worst at u_root_gate.u_cell/CLK, 3 of 6698 pins over 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_slow.spef
    clock_slew/bank_func_TT: PASS clock_slew func TT: 46.8 ps worst at u_root_gate.u_cell/CLK, 6698 pins, 6138 sinks, limit 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_typical.spef
    clock_slew/bank_func_FF: PASS clock_slew func FF: 41.4 ps worst at clkbuf_leaf_2_clk/A, 6698 pins, 6138 sinks, limit 60 ps (set_max_transition -clock_path in bank.sdc), parasitics read from ctx_bank_fast.spef

The shift mode gave the same lines. In the top, a BUFx24 column buffer drives
each bank clock pin, and the view's ideal port gave 18.2 ps there. The top
was not rebuilt, so that edge is not measured.

We then moved the three loads of the port net halfway to the pin after the
tree was built. The view's mean rose to 158.6 ps, hold buffers rose to 1,508
and SLVT to 12.3%, so that change was dropped. Its slew was not checked.

An upper tree built by script
-----------------------------

We also tried building the tree below the root gate by script. The gate went
to the middle of its registers, a BUFx24 beside it drove region drivers
(BUFx16f) at the centres of groups of registers, and the tree builder got the
region nets, the other gates' nets and clk (``-clk_nets``). Each try ran only
through the tree stage and was judged with placement parasitics. None was
routed, and the script is not kept.

- With 16 regions of 290 registers, the tree builder put a root buffer and
  one or two more levels below each region driver. It also put the root gate
  behind a leaf buffer of the free-running tree.
- With 32 regions of 145 registers, it built one level of leaves below 31 of
  the 32 region drivers, as planned. Four BUFx24 beside the gate, one for each
  quarter, drove 8 to 11 region drivers across up to 90 um of plain wire.
  Their loads saw 88 to 167 ps at SS with placement parasitics, and most
  registers arrived at 297 ps on average. The root gate was still behind a
  free-running leaf buffer.
- A longer ``-distance_between_buffers`` (60 or 100 um) on the whole tree gave
  the same depth (6 to 8), with 327 buffers at 60 um and the release tree
  at 100 um.

The slow edges were at the far loads of the long nets, which points to the
wire's resistance rather than the drivers. The drivers' own edges were not
measured. A scripted tree would need either two spread levels, which keeps
the depth, or a wider wire on the spread nets, which was not tried.

Results
-------

Insertion is the view's "mean clock arrival" (ideal port) and sign-off's
``clock_arrival_clk_func`` (BUFx4 on the port, derates). Slack, port skew and
register slew come from sign-off's slack, clocks and electrical groups.

==========================================  ==============  ==============  ==========
Figure                                      Release 1.1     Root buffer     Limit
                                                            out
==========================================  ==============  ==============  ==========
insertion at SS, view / sign-off            161.5 / 182.4   146.5 / 172.7   200 ps
insertion at TT, view / sign-off            126.1 / 138.6   114.8 / 130.4
insertion at FF, view / sign-off            107.5 / 116.1   98.1 / 108.4
cells from clk to a register                6 to 8          5 to 7
clock-tree slew SS / TT / FF (own check)    49.7 / 41.7 /   66.1 / 46.8 /   60 ps
                                            39.6            41.4
register clock pins at TT                   28.4 ps         28.3 ps         60 ps
setup, func SS                              +46.4 ps        +36.4 ps        0
hold, func SS / FF                          +30.3 / +13.1   +21.1 / +13.8   0
port registers from the mean, SS            8.2 ps          10.1 ps         30 ps
clock buffers                               265             264
hold buffers                                837             1,012
SLVT share                                  9.0%            7.5%            25%
==========================================  ==============  ==============  ==========

All 36 slack items and all 13 electrical items passed at SS, TT and FF in
both modes. The shift mode's setup slack is 7.04 ns at SS. Port budget
version 2, the RTL and the die area are unchanged. The release 1.1 slew
figures are those of the final layout in ``ctx_bank_clock_slew.rst``. The
release 1.1 record gives the same 49.7 ps at SS, and the check was not run
again on that layout.

The hold repair behind the tree inserted 718 buffers against 584, and the
repair after global routing 295 against 253. We did not find which paths
took the extra buffers.

Not run
-------

Only the slack, clocks and electrical groups of sign-off ran, so clock power
(1.1: 2.15 mW), DRC, LVS, the grid, IR drop and the bench on the netlist were
not checked. The top was not rebuilt on the new views. That leaves the top's
mean insertion, flat timing and the port net's edge under the top's BUFx24
unmeasured. The clock-slew check fails at SS, as shown above.
