ctx_bank, gated port registers and the clock-tree slew
======================================================

.. image:: ctx_bank_route_3.png

The RTL at 8066c5d gates the bank port's data registers with 14 more clock
gates (the request input register, the seven FIFO entries, the four
response-queue entries, and the response and read-request registers). We
rebuilt the bank from synthesis through routing, fill, the GDS and a whole
sign-off run, and mended the clock-tree slew that the own checks had found on
the routed bank of ``ctx_bank_route_2``.

Clock gates and their trees
---------------------------

The tree builder gave each of the 16 gates a root buffer and a subtree of its
own. Counting the sinks behind each gate in the tree stage's database:

==============================  ===========  ===========
Sinks                           Before       After
==============================  ===========  ===========
on the free-running clock       972          80
behind the root gate            4,648        4,648
behind the fill gate            518          518
behind the 14 new gates         --           892
clock gates                     2            16
==============================  ===========  ===========

The new branches hold 47 to 73 flops each, so most are one leaf buffer deep
under their root buffer.

Clock-tree slew
---------------

In ``ctx_bank_route_2`` every pin over 60 ps at TT sat on three level-three
nets of the root gate's branch. The five SRAMs are hung on the tree after it
is built, on the net that feeds their nearest leaf buffer, and each clock pin
weighs 25 fF. ``clknet_3_0`` took two of them besides its eight leaf buffers,
and its BUFx12f then reached the far leaf input at 81.4 ps. Each SRAM now gets
a buffer of its own, of the same cell as the level-three buffer and fed from
the same net, so its arrival stays one level above the leaves and no leaf
buffer shares its load.

With the new gates, the fill gate's root buffer (BUFx16f) reached 13 leaf
buffers over 140 um and left 62.6 ps at the far ones. Asking the tree builder
for a BUFx24 as every root buffer gave a different tree and 68.8 ps, so the
tree stage now swaps only the driver of a tree net that spans more than 100
um for a BUFx24. In the final build that took three nets (107.8, 115.1 and
103.0 um).

=======================  ==========  ==========  ==========
Worst tree pin, func     SS (ps)     TT (ps)     FF (ps)
=======================  ==========  ==========  ==========
before                   101.5       81.4        72.3
SRAM buffers alone       72.5        62.6        59.8
final                    61.8        49.8        45.1
=======================  ==========  ==========  ==========

The final worst pin is ``clkbuf_leaf_18__06679_/A``, a BUFx6f leaf on the
root gate's branch. The figures come from the own check's script on the final
database with the new SPEFs, run before the hand-off views were replaced.

Layout
------

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
logic cells (no fill or taps)      30,372       32,096
clock buffers                      208          269
hold buffers behind the tree       1,252        997
tracks over adjusted capacity      1,027        519
router violations                  0            0
setup, layout report, SS (ps)      +36.0        +30.8
hold, layout report, FF (ps)       +9.7         +14.4
=================================  ===========  ===========

The tree builder's estimate put the insertion at 190.7 to 200.4 ps at SS and
the skew at 9.7 ps. The layout was rebuilt three times from the floorplan,
since every stage reads the settings file, and the tree came out with 216,
316 and 264 buffers.

Sign-off
--------

The whole run (``signoff run -j 8 signoff/ctx_bank.toml --record``) took 10
minutes and ended ``SIGNOFF FAIL``, with 21 checks passed. Timing, equivalence,
LVS, DRC, routing, the power grid and the bench passed.

=================================  ===========  ===========  ==========
Figure (sign-off)                  Before       After        Limit
=================================  ===========  ===========  ==========
setup, func SS                     +48.2 ps     +35.2 ps     0
hold, func FF                      +9.9 ps      +14.0 ps     0
insertion at SS (mean)             178.7 ps     189.5 ps     200 ps
skew over all registers            36.0 ps      32.8 ps
port registers from the mean       8.8 ps       12.8 ps      30 ps
clock-pin slew at registers, TT    29.3 ps      33.2 ps      60 ps
placed cells                       --           32,096
=================================  ===========  ===========  ==========

Two kinds of failure remain::

    FAIL  electrical   12 of 13 items passed, 150 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: req_key[1], req_key[27]
    ERROR coverage     1 of 2 items passed, 100 s
            error run: the bench does not build: %Error: tb/thermal_ctx_tests.svh:1676:69: ...

The port buffers were in place after the tree (``9_repair_cts.v``). Repair in
the global-route stage rebuilt the logic behind ``req_key[1]`` and
``req_key[27]`` into new cells (``remap1566``, an AO22x1, among them) that
take the port net directly. That stage needs the port buffers kept, or put
back after its repair.

The testbench files in the work tree were being edited during the run, so
the bench built for some items and not for others. Coverage, mutants, the
synthesized netlist's gate-level run, and the power and IR-drop items (which
take the workload's activity) did not run and are unchecked on this layout.

Port buffers and the passing run
--------------------------------

The proc that puts a buffer back at any bare port, which the top already
used, moved to ``flow/common/port_buffers.tcl``, and the bank now calls it
after the repair behind the tree and after the repair at global route. In the
rebuild at eeb833b it buffered ``req_key[1]`` and ``req_key[27]`` again and
nothing else. The views of this layout were then written to
``build/bank/views`` by ``make bank-views``.

The whole run at eeb833b, from a clean checkout of the commit so that it read
the committed testbench, failed only on pending rows under which nothing
failed any more. With those rows taken out (d9a1d8b) the run passed::

    PASS  slack        36 of 36 items passed, 125 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  power        3 of 3 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ctx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

========================================  ==============
Figure (sign-off, d9a1d8b)                Value
========================================  ==============
setup, func, SS / TT / FF                 +37.8 / +133.7 / +177.6 ps
hold, func, FF / TT / SS                  +14.0 / +26.8 / +40.6 ps
insertion at SS (mean)                    189.5 ps
skew over all registers                   32.4 ps
port registers from the mean              12.7 ps
mutants caught, all / control             93.3% / 100%
static IR drop                            0.15%
power at TT, of which SRAMs               33.9 mW, 27.6 mW
DRC violations                            0
========================================  ==============

The own checks then ran on these views with the top's routed database
(``make checks-power checks-clock-slew checks-slvt checks-flat``):

========================================  =================  =================  =========
Check                                     Before             After              Limit
========================================  =================  =================  =========
idle power, share of full load            20.9%              9.1%               15%
worst clock-tree pin at TT, bank          81.4 ps            49.3 ps            60 ps
SLVT share, bank / top                    3.5% / 20.2%       3.0% / 19.2%       25%
flat setup / hold, both levels            +46.7 / +10.3 ps   +35.7 / +10.5 ps   0
========================================  =================  =================  =========

In the idle window the standard cells draw 7.08 mW against 77.49 mW under
full load. At SS the bank's worst tree pin is 61.1 ps, measured only, since
the specification limits clock slew at the typical corner alone.
