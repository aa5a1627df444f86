Both levels rebuilt from a clean checkout
=========================================

.. image:: thermal_ctx_grid.png

``make signoff`` ran in a fresh clone of a9e9ced with an empty build folder.
It synthesized and laid out both levels to GDS, ran each level's whole
sign-off, wrote both levels' hand-off views and ran the project's own checks.
This is the run of record for both levels at that commit.

The first such run, from a clone of 72ce4a8, passed the bank and then failed
at the top in 3 seconds. Three faults of the flow showed up, and b716681
mended them:

- The fast corner reached the stages before the clock tree only through
  make's inheritance from the tree stages. A stage's setup then depended on
  the target that make was asked for, and the top's floorplan read the bank's
  fast view before it had been copied. Every stage of both levels now loads
  both corners, as the chain from the GDS always did.
- ``bank-signoff`` builds no views, so the top fell back to its stand-in
  views of the placed bank. ``make signoff`` now builds the bank's views
  before the top.
- The GDS carried its write time, so streaming the same layout again gave
  another file, which the levels check could not match with the bank's run.
  The GDS is now written without dates.

Results
-------

Both final DEFs came out byte for byte as in the working build
(``ctx_bank_route_4`` and ``thermal_ctx_route_5``), and the dateless GDS of the
bank streamed twice to the same bytes.

======================  ===============================  ===============================
Sign-off at a9e9ced     ctx_bank                         thermal_ctx
======================  ===============================  ===============================
verdict                 PASS, 28 checks                  PASS, 30 checks
setup at SS             +37.8 ps                         +41.8 ps
hold at FF              +14.0 ps                         +11.4 ps
static drop, worst      0.155% (VSS)                     1.671% (VSS)
mutants, all / control  93.3% / 100%                     100% / 95%
record                  figures as recorded              figures as recorded
time                    1,085 s                          3,243 s
======================  ===============================  ===============================

From the two runs::

    SIGNOFF PASS ctx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3065 s
            note: the deck ran on 459 of the die's 2294 windows; --seed draws others
    SIGNOFF PASS thermal_ctx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs ran beside a CI run, so their times are longer than alone. The
own checks are in ``own_checks.rst`` (fourth run).

Mutants
-------

The top's run at 72ce4a8 left three mutants alive, and the bench gained two
checks for them (de49f7d, 2c9f92b). The invalidate run now restarts a finished
walk that still owes its key's answers while two other keys of its bucket
wait, on every walk of every bank, and requires the bucket to be read exactly
twice. The banks run stalls the replays of two installed walks and requires
them to alternate. The third mutant (``ctx_front.sv`` line 319) changes only
queue entries that are not valid. It survived again in the control draw, as
the only survivor at the top.

The bank's own run still leaves two mutants in its "all" draw,
``bank_arbiter.sv`` line 32 and ``ctx_bank.sv`` line 302. They wait for better
tests.
