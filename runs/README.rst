Runs
====

Every run that decided something has a record beside this file. Times are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Until the clock tree is built, hold is read against ideal clocks.
Figures that rest on the SRAMs' typical-only views are estimates.

=======================  =========  ===========  ========  ========  ========  =========  =====  ============
Run                      RTL        Stage        WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)
=======================  =========  ===========  ========  ========  ========  =========  =====  ============
``ctx_bank_synth_1``     22648ee    synthesis    --        --        --        --         --     9,927
``ctx_bank_place_1``     22648ee    placement    +57.9     0         +18.9     0          --     10,960
``ctx_bank_place_2``     b1ea6a3    placement    +22.5     0         +16.1     0          --     11,013
``thermal_ctx_place_1``  work tree  placement    -157.5*   -18,197*  +29.7     650,911    --     --
``thermal_ctx_place_2``  work tree  placement    -338.8*   -44,300*  +34.0     1,232,847  --     --
``thermal_ctx_place_3``  work tree  placement    -126.4*   -6,210*   +22.5     9          --     --
``thermal_ctx_place_4``  8ebd9b9    placement    +24.5     0         +28.0     791        --     5,030
``thermal_ctx_place_5``  840adf7    placement    +19.3     0         +28.4     18         --     5,020
``ctx_bank_route_1``     840adf7    routing      +49.9     0         +10.9     760        2      --
``ctx_bank_route_2``     840adf7    sign-off     +48.2     0         +9.9      1,027      0      10,684
``thermal_ctx_route_1``  8066c5d    routing      +49.3     0         +12.8     81         0      5,731
``thermal_ctx_route_2``  8066c5d    sign-off     +54.1     0         +13.1     80         0      5,731
``thermal_ctx_route_3``  8066c5d    routing      +32.3     0         +11.7     89         0      5,812
``ctx_bank_route_3``     8066c5d    sign-off     +35.2     0         +14.0     519        0      10,794
``ctx_bank_route_4``     d9a1d8b    sign-off     +37.8     0         +14.0     519        0      10,794
``thermal_ctx_route_4``  494b182    sign-off     +35.1     0         +11.1     --         104    5,580
``thermal_ctx_route_5``  dc279be    sign-off     +41.8     0         +11.4     53         0      5,895
``ctx_bank_clean``       a9e9ced    sign-off     +37.8     0         +14.0     519        0      10,794
``thermal_ctx_clean``    a9e9ced    sign-off     +41.8     0         +11.4     53         0      5,895
``ctx_bank_route_5``     685b8bf    sign-off     +26.9     0         +14.7     836        0      10,685
``thermal_ctx_route_6``  685b8bf    sign-off     +47.8     0         +12.4     89         0      5,611
``ctx_bank_clock_slew``  3e13255    sign-off     +46.4     0         +13.1     --         0      10,630
``thermal_ctx_route_7``  c2c24f2    sign-off     +31.8     0         +12.1     1,235      0      5,770
``thermal_ctx_route_8``  5fc5fe2    sign-off     +57.5     0         +5.5      1,324      0      5,457
``ctx_bank_spares``      8a6c1e6    sign-off     +31.2     0         +13.9     1,079      0      10,757
``thermal_ctx_spares``   8a6c1e6    sign-off     +25.9     0         +3.9      889        0      5,558
``thermal_ctx_eco``      8a6c1e6    sign-off     +25.9     0         +3.9      --         0      5,558
``thermal_ctx_spine``    work tree  sign-off*    +43.2     0         +9.6      19         0      5,470
``thermal_ctx_1.3rc``    04f4d17    sign-off     +43.2     0         +9.6      19         0      5,470
``thermal_ctx_1.3``      6863c25    sign-off     +46.6     0         +7.4      31         0      5,533
``thermal_ctx_14``       work tree  sign-off*    +25.6     0         +5.3      81         --     --
``thermal_ctx_14b``      work tree  sign-off*    +13.7     0         +2.5      91         --     --
``ctx_bank_1.4``         5ed398f    sign-off     +49.5     0         +12.3     1,730      0      10,665
``thermal_ctx_1.4``      5ed398f    sign-off     +24.0     0         +7.9      85         0      5,585
=======================  =========  ===========  ========  ========  ========  =========  =====  ============

Area is the cell area with the SRAMs, by Liberty at synthesis and by LEF after
placement, and at the top the area of its own cells without the banks. The
top's runs 1 to 3 timed the bank by a budget model (marked \*), and the
top's overflow is that of global routing. The bank's routed runs give hold
at FF on extracted wires, their overflow as the tracks over the adjusted
capacity of global routing (none was over the real capacity), and the
router's violation count as DRC.

Records: ``ctx_bank_synth_1.rst`` (first synthesis and the bank's size) and
``ctx_bank_place.rst`` (both placements), ``thermal_ctx_place.rst`` (the
top's unit placement and its first placement with views of the placed bank),
``ctx_bank_route.rst`` (the bank's clock tree, routing and sign-off),
``ctx_bank_route_3.rst`` (the gated port registers, the clock-tree slew, and run 4, the bank's passing sign-off with the port buffers put back)
``thermal_ctx_route.rst`` (the top's clock tree, routing and sign-off)
and ``thermal_ctx_grid.rst`` (the top's grid rebuilt for its drop share and
the via rules, and run 5, the top's passing sign-off) and
``clean_rebuild.rst`` (both levels rebuilt and signed off from a clean
checkout, the runs of record at a9e9ced) and ``budget_revision.rst`` (the
bank's port budget revised once, runs ``ctx_bank_route_5`` and
``thermal_ctx_route_6``, with flat timing before and after and three DRC
draws of the top). ``ctx_front_proof.rst`` and ``ctx_bank_proof.rst`` keep the proofs of the
front end's and the bank's surviving mutants, ``bank_port_fifo_proof.rst`` the proof that the
bank's request FIFO never reads past its array, ``handoff_sdc.rst`` the check of the hand-off SDC and
``power_figures.rst`` the idle and full-load power. ``release_1.0.rst``
records the release run from a clean checkout of e7f26f9.
``top_clock_1.0.rst`` and ``top_clock_1.1.rst`` count the top's clock tree,
repair buffers, hold causes and idle tree power of both releases with one
script (``make clock-report``). ``ctx_bank_clock_slew.rst`` records the
bank's tree built within the 60 ps clock-path slew limit at SS,
``thermal_ctx_route_7.rst`` the top's clock structure along the spine and
its attempts, ``thermal_ctx_hold_power.rst`` the hold repair and the group
delays behind the gates (run ``thermal_ctx_route_8``, picture
``thermal_ctx_route_8.png``), ``ctx_bank_clock_insertion.rst`` a shorter
bank tree that did not land, and ``release_1.1.rst`` the release runs of
release 1.1, the final build and the first. ``release_1.2.rst`` holds the
release runs of releases 1.2 and 1.2.1 (runs ``ctx_bank_spares`` and
``thermal_ctx_spares``, both levels with spare cells, pictures
``thermal_ctx_route_9.png``, ``ctx_bank_spares_1.2.png`` and
``thermal_ctx_spares_1.2.png``), ``eco_1.2.1.rst`` the metal-only ECO of
release 1.2.1 (run ``thermal_ctx_eco``), and ``top_clock_1.2.rst`` the top's
clock report of release 1.2.
The top's routed runs give setup and hold from sign-off's timing checks,
their overflow as the bank's runs do, and the router's violation count as
DRC, except runs 4 and 5, whose DRC column is the markers of sign-off's own
design rule check.

``spine_1.3.rst`` records the runs that planned the spine's long wires (run
``thermal_ctx_spine``, run V there, whose sign-off figures marked \* come from
sign-off's slack and electrical checks alone; pictures
``thermal_ctx_route_10.png`` and ``thermal_ctx_spine_1.3.png``), and
``release_1.3_candidate.rst`` the release run of 04f4d17 (run
``thermal_ctx_1.3rc``), which failed the project's clock-slew check and was
not released. ``release_1.3.rst`` is the release run of release 1.3 at
6863c25 (run ``thermal_ctx_1.3``, run AB of ``spine_1.3.rst``, pictures
``thermal_ctx_route_11.png`` and ``thermal_ctx_spine_11.png``), and
``top_clock_1.3.rst`` its top's clock report. ``release_1.4.rst`` is the
release run of release 1.4 at 5ed398f (runs ``ctx_bank_1.4`` and
``thermal_ctx_1.4``, run 14d there, with the working runs 14 and 14b, whose
sign-off figures marked \* come from sign-off's slack and electrical checks
alone; pictures ``thermal_ctx_route_12.png``, ``thermal_ctx_spine_12.png``
and ``ctx_bank_route_6.png``), and ``top_clock_1.4.rst`` its top's clock
report.

The RTL freeze, with the reasons for the last RTL changes, is in
``rtl_freeze.rst``.
