Release 1.4
===========

Release 1.4 is commit 5ed398f. It mends four faults of release 1.3 in one
new layout of both levels:

- A walk outcome could wait without bound behind hits of its bank. The bank
  now takes no request from its FIFO once 8 newer requests have passed a
  waiting outcome, until an outcome has entered the response path (the
  specification's Response path). The bench's new hot-miss case streams hits
  of one bank with a miss among them while the host refuses one response in
  4, 10 or 2 cycles.
- ``scan_en`` was held by case analysis in both sign-off modes, so nothing
  timed it. Shift mode now times it as an ordinary input with the 2 ns shift
  budget at both levels and in flat timing.
- CI held only the bank to its floorplan and scan targets. The placed top now
  goes through ``scripts/check_floorplan_top.tcl`` in ``make test``, with a
  defects case that must fail on each of its 21 items.
- ``fill_resp[0]`` was a register and a spine line that no bank read. The
  bank's ``fill_resp`` is now one bit, the error flag.

The bank's RTL changed, so both levels were laid out anew. Three layout
faults showed on the way, each mended in the flow before the release (runs
14 to 14d below).

Working runs
------------

Every run took the bank of the new RTL, which passed its own sign-off checks
on the first layout (setup +49.5 ps, hold +12.3 ps). The top runs differ in
the flow alone.

=======  ==============================================  ==========  ==========  ========  =========
Run      Change                                          Sign-off    Flat        Overflow  Planned
                                                         setup/hold  setup/hold            repeaters
=======  ==============================================  ==========  ==========  ========  =========
14       release 1.3's flow on the new bank              slew fails  --          81        5,032
14b      a line's stations keep distance from its        +13.7 /     -3.7 /      91        5,172
         source only                                     +2.5 ps     +7.7 ps
14c      14b with the input gates' margin after routing  --          --          --        5,172
14d      repair's input-gate margin 45 ps, port hold     +24.0 /     +3.9 /      85        5,172
         18 ps, and 14c's stage                          +7.9 ps     +7.9 ps
=======  ==============================================  ==========  ==========  ========  =========

Run 14 failed sign-off's electrical check at one pin::

    fail slew/func/SS: 1 pins over; worst u_bank7/cfg_base[41] 0.3249 ns (at most 0.318)

On the new bank the configuration pins of column 3 stand 12.8 um before the
station at 665.7 um, where release 1.3's stood 2.7 um before it. A line's
stations run to 20 um past its farthest sink, but the rule that keeps a
station 10 um from either end also took that far end, so a station 10 to
20 um past the far sink was dropped. ``u_bank7/cfg_base[41]`` then hung on
the station at 515.7 um through 210 um of wire. The slew guard took that
repeater to SLVT at 352.4 ps on the flow's extraction, one of 14 swaps (7 of
them on the configuration bus of column 3), and sign-off still read 324.9 ps.
Run 14b keeps the distance from the source alone, and needs 12 swaps, none on
the configuration bus. It passed the electrical check, but flat timing failed::

    FAIL flat_timing: setup -3.7 ps, hold 7.7 ps, worst bank port 22.3 ps

The path runs from ``rst_n`` on the west edge to the enable of the AXI output
gate's copy at the east end. The repair held that gate to 30 ps more setup
slack, the extracted wires took 11 ps of it against the global routes, and
flat timing counts the input budget from a reference about 23 ps after the
top's own. Run 14c let the post-route swap stage keep the same margin, and
its threshold swaps gained only 5.2 ps, because the path's cells were mostly
SLVT already. Run 14b's hold, +2.5 ps at sign-off, sat on the lookup inputs,
which lost 12 ps of their 15 ps port margin from the global routes to the
extracted wires. Run 14d holds the input gates to 45 ps in repair, keeps the
margin after routing, and repairs port hold to 18 ps. Its worst flat path is
now the AXI read ID into the fill-valid registers (+3.9 ps), which the port
hold margin pads.

The bank's spare check found 36 groups against a floor of 39. The groups
follow from their reaches, and on the new bank 4 groups beside registers at
the edge of reach suffice where 7 did before. Every reach still passes, so
the floor, which only shows a group lost on the way, is now 36.

On release 1.3's layout, rebuilt byte for byte at 7e0d840, shift mode with
``scan_en`` free met setup by 7.02 ns and hold by 19.4 ps at the bank and by
6.12 ns and 11.3 ps at the top (FF), across 12,298 and 17,428 endpoints.

Release run
-----------

Commit 5ed398f was checked out afresh with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` built both levels from the checkout to GDS
and ran both levels' whole sign-off with the release bars, the views, the
spares' reach, the project's own checks, the hand-off package and the power
figures. The sign-off record (``signoff.csv``) was written by working sign-off
runs on run 14d, whose netlists, DEFs and GDS are the same bytes as the clean
build's, and both release runs matched it.

====================================  ======================================================  ==========
Run                                   Verdict                                                 Time
====================================  ======================================================  ==========
bank's sign-off                       SIGNOFF PASS, 29 checks, release bars, record matched   838 s
top's sign-off                        SIGNOFF PASS, 30 checks, release bars, record matched   3,130 s
own checks, hand-off, power figures   every check passes, 8 passed and 0 failed in all        --
====================================  ======================================================  ==========

The top's run took longer than release 1.3's 2,343 s because a DRC draw of
the working layout ran beside it. From the logs::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    8 passed, 0 failed
    PASS flat_timing: setup 3.9 ps, hold 7.9 ps, worst bank port 22.8 ps over func and shift at SS and FF (of 12_final.def, extracted from the routed wires)
    PASS ir_drop_sum: 1.781% on VSS, bank plus top (limit 3.0%)
    PASS slvt_share: 10.52% SLVT at top, the highest level (limit 25.0%)
    PASS idle_power: idle 6.919 mW is 8.6% of full-load 80.076 mW in standard cells, SRAMs left out (limit 15.0%)
    PASS clock_slew: all 12 sessions within their limits
    PASS spares: ctx_bank, 36 groups within 48 um of every cell and 24 um of every register of u_walker u_lookup u_port
    PASS spares: thermal_ctx, 52 groups within 48 um of every cell and 30 um of every register of u_front u_axi u_merge

The clean build's files, the same bytes as run 14d's::

    bank synth/ctx_bank.v   f1ac9641210f20126a50b1c72885149a
    bank 12_final.def       2f2448101e9e75a211552e81aed67cad
    bank ctx_bank.gds       6531ad64af2c66ea0d00db44dd2d2190
    top synth/thermal_ctx.v 72d2e0e3fdc7f07aa5e7f04d0b7abc80
    top 12_final.def        8e7db5ddae33ac7f51ea54addf7f85a0
    top thermal_ctx.gds     e35054f80bae087027f1f3f7480ff585

Figures
-------

==========================================  ======================  ======================
Figure                                      Release 1.3 (6863c25)   Release 1.4 (5ed398f)
==========================================  ======================  ======================
bank setup SS / hold FF                     +31.2 / +13.9 ps        +49.5 / +12.3 ps
top setup SS / hold FF                      +46.6 / +7.4 ps         +24.0 / +7.9 ps
flat setup / hold, both levels              +44.3 / +4.7 ps         +3.9 / +7.9 ps
flat, worst bank port                       +17.7 ps                +22.8 ps
``scan_en`` in shift mode, top / bank       not timed               +5.68 ns / +59.0 ps,
                                                                    +7.02 ns / +14.6 ps
hit latency, lookups per cycle              9 cycles, 1.000         9 cycles, 1.000
misses per round trip                       104.4                   104.4
hot miss, host taking 3 of 4 / 9 of 10      1,986 / 13 / 2,995      26 / 13 / 41 cycles
/ 1 of 2, from beat to answer               cycles
planned repeaters, repair's buffers and     4,995, 2,722            5,172, 2,846
inverters
top's hold buffers, clock buffers           2,582, 1,205            2,149, 1,248
top's global route overflow                 31                      85
bank's global route overflow                1,079                   1,730
SLVT share, bank / top                      13.7% / 10.2%           8.9% / 10.5%
idle / full-load standard-cell power        7.15 / 79.38 mW         6.92 / 80.08 mW
top's own cells, idle / full load           3.80 / 8.12 mW          4.02 / 8.51 mW
top's tree at idle                          2.01 mW                 2.17 mW
drop, bank / top VDD / top VSS / sum        0.14 / 1.60 / 1.67 /    0.12 / 1.60 / 1.67 /
                                            1.78%                   1.78%
top's mean insertion SS, clock report       369.1 ps                365.2 ps
clock-tree slew, bank / top                 56.6 / 55.2 ps          51.4 / 57.1 ps
top's side of the bank ports, closest       scan_out 676.2 of 680   response 583.4 of 590
top's cell area, spares included            5,532.5 um2             5,584.9 um2
spares with ties, bank / top                1.60% / 2.28%           1.54% / 2.29%
cells at synthesis, bank / top              25,719 / 17,108         25,798 / 17,049
DRC, bank / top                             0 / 0                   0 / 0
==========================================  ======================  ======================

The hot-miss figures of release 1.3 come from its RTL (7e0d840) in the new
bench case, which fails there at 3 of 4 and 1 of 2. The bank's overflow is
counted over the global router's adjusted capacity, and no edge is short of
real tracks at either release.

Not run or not judged
---------------------

- Beyond each release run's own draw (44 of the bank's 216 windows and 459
  of the top's 2,294), one more draw of the top ran: ``signoff run
  signoff/thermal_ctx.toml --only drc --seed 27`` on run 14d's GDS (the
  same bytes) passed, 3 of 3 items, in 4,346 s. Together the two draws
  cover at least 459 of the top's windows and at most 918; which windows
  they share was not counted. No other seed ran on the bank.
- The CI steps (``.ci/run``, so ``make test``) ran on a fresh clone of
  cdd8fab, whose flow, RTL, constraints and bench are 5ed398f's, with an
  empty ``HOME`` and the machine's environment: 6 passed, 0 failed (lock
  1 s, function checks of the top 704 s and of the bank 235 s, the bank's
  CI steps 99 s, the top's 140 s with its floorplan check passing and
  failing on every defect, FIFO proof 2 s).
