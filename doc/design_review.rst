Thermal-CTX design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. A second review of the fixed
plan added six cases on the miss and invalidation protocol (S1 to S6).

Every fix below is in the Thermal-CTX specification and the Thermal-CTX
interface document. The two protocol models named in the last column have been
run on the rules as built and pass, as the specification's Protocol model
check section records. Every testbench run in that column passes on the RTL
frozen at bf58252, the four-state reset simulation and the scan chain and
floorplan checks pass, and the layout runs named there are recorded with the
runs (first bank placement and first top global route).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``lk_req_ready`` had to depend on the bank of the packet at the port,
       which is known only after two hash stages. Deciding it from the key
       leaves 170 ps for the hash, and a registered check lets three packets
       in flight overfill a bank queue that already holds 3 of 4.
     - serious
     - ``lk_req_ready`` is a register. The steering stage holds while its
       bank queue is full, the stages behind it stall, and one skid entry
       takes the packet in flight. The head-of-line stall is stated in the
       interface.
     - ``+test=backpressure``
   * - R2
     - With a full walker stopping the bank, a queue model gave 0.88 lookups
       per cycle at 25% misses and 108 to 112 misses per round trip, against
       128.
     - serious
     - A miss queue of 8 per bank holds misses that can neither join nor
       start a walk, so hits keep flowing.
     - ``+test=workload`` figures ``lookups_per_cycle`` and
       ``misses_per_rtt``
   * - R3
     - A response FIFO of 4 was shallower than its credit loop of 5 or 6
       cycles, so a single hot key ran at 0.8 or 0.67 lookups per cycle.
     - serious
     - The response FIFOs and the bank's request FIFO are 8 deep.
     - ``+test=workload``, single-key stream
   * - R4
     - Two buckets of one set fill a cycle apart, and the second install
       overwrites the first before its waiters replay. They miss, start new
       walks, and a stream of misses to that set can starve one of them
       without bound.
     - serious
     - The walk's own key is answered from the fill beat. A set has at most
       one installing walk, which holds the set until its other-key waiters
       have replayed.
     - ``+test=merge``, ``model/bank_pipeline.m``
   * - R5
     - A synchronous reset or valid clear reaches a gated flop only on a
       clock edge, and the bank's root gate enable is itself reset to 0. An
       idle bank therefore keeps random walk state and valid bits at
       power-up, and INVALIDATE_ALL does not reach a sleeping bank.
     - serious
     - Every gate's enable includes the registered reset, and the bank's
       root gate also includes ``cfg_clear``.
     - ``+test=invalidate`` (INVALIDATE_ALL to idle banks), four-state
       reset simulation
   * - R6
     - Bucket b links to A, which holds K. While a walk reads A, the host
       relinks b to a copy A2, sends INVALIDATE_KEY(K) and frees A on DONE.
       The walk discards its fill, reads A again and answers the freed frame
       about 750 cycles after DONE.
     - serious
     - A marked walk restarts at its primary bucket with its link count
       cleared, and a walk started from a link in the cycle of the
       invalidation starts at the primary bucket instead.
     - ``+test=invalidate``, ``model/bank_messages.m``
   * - R7
     - With the SRAMs along the whole south edge, the band up to the port
       edge was about 3,800 um2 after halos for about 3,400 um2 of logic (85
       to 91% full), while a column of about 40 x 84 um stayed empty.
     - serious
     - The SRAM group sits against the west part of the south edge, and the
       walker takes the east column and the east part of the band, under
       the fill and read-request pins.
     - first bank placement density map, floorplan check in CI
   * - M1
     - Two lookups of a key in an overflow bucket, one cycle apart, opened
       two walks that read the same overflow address.
     - moderate
     - A miss whose cached bucket has a valid link joins a walk of the same
       key and primary bucket.
     - ``+test=merge`` (one read per chain bucket)
   * - M2
     - A new flow at 25% of traffic put 32 waiters on one walk in about 130
       cycles, and the bank and then the port stopped for about 250 cycles.
     - moderate
     - Waiters of the walk's own key are kept as tags (4 per walk) beside 2
       keyed waiters, and further misses wait in the miss queue. The stall
       that remains when both are full is stated in the interface.
     - ``+test=merge`` (new hot flow, stall reported)
   * - M3
     - With reset acting two edges after ``rst_n``, ``lk_req_ready`` and
       ``m_axi_arvalid`` stayed high for up to three cycles with ``rst_n``
       low, so handshakes could complete in reset.
     - moderate
     - Each end registers ``rst_n`` straight from the pin and drives the four
       handshake outputs low from the next edge. Spine-facing registers at
       both levels take reset at the same edge.
     - ``+test=reset``
   * - M4
     - The spine's busiest cut, between the first and second bank columns,
       carries about 1,520 wires rather than 1,350, so the planned spine was
       too narrow.
     - moderate
     - The spine is sized from that cut at about 65 um, and the scan chains
       of ``u_bank0`` and ``u_bank4`` go to west pins so that they do not
       cross it.
     - first top global route
   * - M5
     - Twelve chains a bank exceed 500 flops within the accepted range of
       ``WALKS``, reaching about 673 flops a chain at 24 walks.
     - moderate
     - The chain count is the synthesized flop count over 450, rounded up,
       which gives 14 a bank at ``WALKS`` = 14 and 19 at the top.
     - scan chain check in CI
   * - X1
     - The top's registers, balanced to the banks' at about 400 ps of
       insertion, were said to launch AXI outputs too late for the 550 ps
       output budget.
     - not a fault
     - Port budgets count from the mean clock arrival at each level's
       registers, so insertion shared by every register takes nothing from
       them. The specification now requires port registers within 30 ps of
       that mean.
     - clock and port-budget items of the top's sign-off run
   * - S1
     - A walk has found a HIT but holds it because its response path is
       full. The host changes the entry and sends INVALIDATE_KEY, and nothing
       kept the stored HIT from leaving after the DONE, while a lookup sent
       after the DONE could also be answered from it.
     - serious
     - INVALIDATE_KEY also discards a finished walk's stored outcome and
       restarts the walk while it still owes a response. A walk that has
       answered every lookup of its key takes no more of them, so no later
       lookup is answered from an old outcome.
     - ``+test=invalidate``, both models
   * - S2
     - Keys A, B and C fall in three buckets of one set. B and C wait on A's
       walk, B replays, misses and waits again because the set is still held
       for C, and so on without end. With all walks held and the miss queue
       full, the bank deadlocks.
     - serious
     - Keyed waiters join only the walk holding their own bucket, and only
       until its install or the cycle after it. A miss on a set held by
       another bucket, or on the held bucket after the install, starts a walk
       that does not install. The models put three keys in one set and bound
       the replays that may pass without a new walk.
     - ``+test=merge``, both models
   * - S3
     - An empty slot whose key field is 0 cannot be told from an entry for
       key 0, so a lookup of key 0 can hit a slot that the host never filled.
     - serious
     - Each slot has a valid bit (bit 0 of the reserved field), and both the
       lookup and the fill-path comparators require it.
     - ``+test=chains``
   * - S4
     - A miss waiting in the miss queue after its cached bucket showed a
       valid link keeps that link across an INVALIDATE_KEY, and later reads a
       bucket that the host may have freed.
     - serious
     - The miss queue holds no link or address, and a queued miss replays
       from the primary lookup.
     - ``+test=invalidate``, ``model/bank_messages.m``
   * - S5
     - A read error on one bucket was reported as BUS_ERROR to lookups of
       other buckets that were waiting on the same walk.
     - moderate
     - BUS_ERROR goes only to lookups of the walk's own key. Keyed waiters
       replay as fresh lookups.
     - ``+test=errors``
   * - S6
     - A walk restarted by INVALIDATE_KEY after releasing its set installs
       its primary beat over a bucket that another walk has just installed
       and whose waiters have not yet replayed.
     - serious
     - A restarted walk installs its primary beat only if it still holds
       the set.
     - ``+test=invalidate``, ``model/bank_messages.m``

Clock structure
---------------

The top's clock structure of release 1.1 (the specification's Clocking
section) was reviewed in the same way before it was built, by a reviewer who
had only the requirements and that plan. The reviewer timed a netlist of the
planned tree against the kit's SS and FF libraries. The run named in the last
column is the first routed top of release 1.1 (``thermal_ctx_route_7``),
read by ``make clock-report`` and by sign-off. The release's final build
(``runs/thermal_ctx_hold_power.rst``) keeps the same structure, and
``runs/top_clock_1.1.rst`` now reads that build.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The centre buffer drove 184 um of wire to each half buffer. The edge
       at the half buffer's input came to 74 to 89 ps at SS against the
       60 ps limit, and a first build read 103 ps.
     - serious
     - A repeater halfway (the middle buffers), so that no trunk stage
       drives more than about 95 um of wire after the entry.
     - clock slew check, every corner and mode
   * - C2
     - A tap in the west slices drove the clock pins of 32 to 48 gates,
       which gives 73 to 104 ps at SS.
     - serious
     - The tree builder builds the tree below each tap as well as below the
       gates, and gates with spread registers get a copy for each 50 um.
     - clock slew check, every corner and mode
   * - C3
     - The plan's 140 ps from ``clk`` to the bank pins came to 172 to 197 ps
       in the timed netlist, so the top's mean would be 356 to 381 ps, over
       the 340 ps target.
     - moderate
     - None in the trunk: the routed trunk takes about 205 ps with five
       stages, and inverters or a second repeater in the channel did not do
       better. The target stays open, and the specification says what
       limits it.
     - ``runs/top_clock_1.1.rst``, insertion
   * - C4
     - A pad chain of three buffers and a buffer before the 519-flop gate's
       leaves put that branch at 12 levels, and a repeater or a sub-tap
       would make 13 or 14.
     - moderate
     - The pad chain is set from measurement, a stage at a time, and group
       balance adds a stage only where the level count leaves room. The
       flow counts levels after the tree. From release 1.3 the alignment's
       pads also go in only where the level count leaves room: a working
       run of release 1.3 put one pad behind the balance and 21 registers
       at 13 levels.
     - ``runs/top_clock_1.1.rst``, levels
   * - C5
     - Gated and free-running registers were not balanced by construction:
       behind one tap they came at 354 to 389 ps at SS, and the 519 fill
       registers are port registers.
     - moderate
     - The fill gate is copied by stretch, and a group that comes earlier
       than the mean by more than half a delay stage (9 ps) gets delay
       buffers in front of its gate or group buffer.
     - sign-off clocks (port registers within 30 ps of the mean)
   * - C6
     - The paths between a bank and the ends of the spine share only the
       centre and middle buffers, so the 5% derates cost about 30 ps of
       setup at SS and 19 ps of hold at FF on the unshared clock path.
     - moderate
     - None structural. Hold repair pays it on the top's side, and the
       repair stages hold every path into a bank to the port budget.
     - flat timing, top's bank port report
   * - C7
     - The Floorplan section still placed ``clk`` on the west edge.
     - moderate
     - The Floorplan section, the interface document, the integration notes
       and the hand-off SDC give the new pin.
     - ``make handoff``
   * - C8
     - The plan gave the channel rows no supply.
     - moderate
     - None needed: the top's M1 and M2 rails follow every row and two of
       its M5 straps run down the channel, as the grid's DEF shows.
     - sign-off grid and placement
   * - C9
     - The row width of 8.3 um is not a whole number of sites, and the
       text read as rows of 1.08 um.
     - minor
     - Four rows of 0.27 um and 153 sites (8.262 um).
     - sign-off placement
   * - C10
     - The entry wire is about 148 um to the spine's middle, not 118 um.
     - minor
     - Corrected in the plan. The routed entry net is 150 um.
     - ``runs/top_clock_1.1.rst``

Spare cells and ECOs
--------------------

The plan for spare cells and the metal-only ECO of release 1.2.1 (the
specification's Spare cells and ECOs section) was reviewed in the same way
before the spares were built into either level, by a reviewer who had only the
requirements and that plan. The reviewer timed small netlists against the
kit's SS libraries. The runs named in the last column are those of release
1.2 and 1.2.1 (``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named no place for the EXOKAY fix, and two of three fail.
       The bank keeps no register of RRESP bit 0, so a fix there needs a
       spare flip-flop, its clock, eight copies and a new sign-off of the top.
       After the top's ``fill_resp`` register the gates add about 98 ps to
       the fill bus, which keeps about 32 ps of its budget.
     - serious
     - The fix goes in front of the top's ``fill_resp[1]`` register, on a
       path from an AXI input that adds about 67 ps at SS and only gains
       hold. The RTL patch changes the AXI unit at the same place.
     - ``make eco-bench``, the ECO's sign-off run, ``make eco-paths``
   * - E2
     - The reach assumed an x2 function driver and left out the spare's own
       delay. Behind an SDFHx1 one NAND2x1 spare adds 12 ps at 1 um and
       86 ps at 24 um, twice the worst setup slack of either level.
     - serious
     - The specification gives the delay against distance and sets the reach
       by the count (24 um in the bank, 30 um at the top). It states the
       slack that a fix at full reach needs, and the ECO record gives the
       share of endpoints that have it.
     - ``make checks-spares``, ``runs/release_1.2.rst``
   * - E3
     - The dont_touch mark survives in the database and stops any connection
       to a marked cell (ODB-0370, ODB-0369), so an ECO could not join a
       spare.
     - moderate
     - The ECO clears the mark on the spares it uses and their tie net only.
     - ``flow/thermal_ctx/eco.tcl`` in ``make signoff``
   * - E4
     - The checks table left out timing, structure and sign-off's
       equivalence. A tied spare flip-flop is an unclocked register, 39 a
       bank and 50 at the top. The idle cost of clocking spare flip-flops
       held only for free-running leaves, and most registers are gated.
     - moderate
     - Rows for timing, structure and equivalence. The power text gives the
       cost on free-running and gated leaves.
     - sign-off runs of both levels (constrained, clocks, equiv, structure)
   * - E5
     - Joining a spare flip-flop to the nearest clock leaf can put it behind
       another unit's gate, such as the read request register's, and it then
       misses beats.
     - moderate
     - A spare flip-flop joins a leaf of the gate that drives the registers
       it works with, and the ECO's sign-off checks its slew and, at a port
       register, its arrival against the port window.
     - none yet: release 1.2.1 uses no spare flip-flop
   * - E6
     - The bound of 2k + 2 touched nets is too low (one XOR2 touches five
       nets, one AOI21 six), and no ceiling on rerouted nets was set.
     - moderate
     - The touched nets are counted from the spares' pins, the nets that
       lose a sink, a joined clock leaf and the tie nets, and the ceiling is
       twice that: 10 for release 1.2.1.
     - the ECO's sign-off goals (``nets_rerouted``)
   * - E7
     - The cell counts behind the shares were not given. On the
       specification's planned sizes the spares were 1.27% of the bank and
       4.1% of the top, and the top was over 2% on any base once its tie
       cells were counted.
     - moderate
     - The counts come from each level's final layout and say what they
       include, tie cells too. The top's reach is 30 um, which keeps its
       spares and ties within 2%.
     - ``make checks-spares``, ``runs/release_1.2.rst``
   * - E8
     - An AOI21 and an inverter cannot make a multiplexer, and the NAND2
       form needs three NAND2 gates where a group has two.
     - minor
     - A multiplexer takes four spares of a group: an inverter, both NAND2
       gates and the OAI21 with its A inputs joined.
     - none: no multiplexer is needed at release 1.2.1
   * - E9
     - The frozen check compares the ECO with a rebuild of release 1.2, so a
       rebuild that differs from the released layout, after a tool change
       for example, would go unseen.
     - minor
     - The release record keeps the md5 of each level's final DEF, and the
       ECO's record compares its start with it.
     - ``runs/release_1.2.rst``


Spine wires
-----------

The plan for the spine's long wires (the specification's Spine wires
section) was reviewed once, by a reviewer who had only the requirements and
the plan as it stood after the first placements, while the first routed runs
were made. The reviewer checked the plan's figures with
an Elmore model of the kit's setRC wires and SS tables, which lands within
about 15% of the plan's own stage table. The runs named in the last column
are those of ``runs/spine_1.3.rst`` and ``runs/release_1.3.rst``. A row
whose fix is not built says so, and the item is open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The buses of one bank row may route on M2, where a 150 um BUFx6f
       stage reaches about 238 ps of slew and the response of ``u_bank3``
       (604.8 ps on the estimate against 590) would come to about 720 ps.
     - serious
     - Open in part. One horizontal layer per class overflowed M6 by
       1,790 tracks, so the ranges stay. On the routed, extracted top the
       responses take 530 ps at worst. A report of each class's wire by
       layer is not written.
     - the routed bank-port report
   * - W2
     - A line that starts at a top register gets no source repeater, and
       its first net is kept from repair when it drives nothing else: a
       credit or reset register then drives up to 350 um of wire alone.
     - serious
     - The first net of every line, from its source to the first repeater,
       is left to repair, which sizes the source or buffers the net. Bank
       outputs and input ports keep a repeater beside them.
     - sign-off's electrical check (slew) on the routed top
   * - W3
     - The plan's 110 ps slew rests on M6; its own table gives 142 ps on M4,
       and skipping stations near the ends allowed stages up to 250 um.
     - moderate
     - Both ends keep 10 um (``spine_end_keep``), so a stage between
       repeaters is at most 150 um, and a sink hangs on a station up to
       20 um past it rather than on the one 150 um before it. The plan
       gives the slew by layer and cell. Bank pins of 8 fF or more get a
       BUFx12f tap beside them.
     - sign-off's electrical check on the routed top
   * - W4
     - With every net of a line dont_touch, hold repair has no place on the
       fill lines to the near column, the scan lines and the credits, and a
       miss could only be mended inside the bank.
     - moderate
     - A line's first net is left to repair, which may pad it, and the
       repair behind the tree keeps 12 ps of hold (8 in release 1.2). A miss
       on a repeater's own net has no place to be mended; none was seen.
     - sign-off's hold check at FF
   * - W5
     - The layer keep is a command of the layout tool's own, not OpenROAD's,
       and nothing checks where the wires end up.
     - moderate
     - The call moved into the layout tool's settings under a name of the
       flow's (``keep_net_layers``). The check of wire by layer is open,
       as in W1.
     - --
   * - W6
     - One budget serves eight bank places whose last wires differ, and the
       plan gives no input slew or output load at the bank pins.
     - minor
     - The bank's views carry the pin loads, and the top's bank-port report
       times every place. Unchanged.
     - routed bank-port report, all eight places
   * - W7
     - Long wires inside the units are outside the classes: the merge FIFOs
       to the response register (about 330 um), the AXI slots to the
       read-address register (about 320 um) and the queue-full status back
       to the steering stage (about 600 um).
     - serious
     - Open. They stay with the layout's repair, which is why the plan
       counts the repair cells outside the classes.
     - --
   * - W8
     - Counts did not add up: the busiest cut's total, M4 counted in both
       track groups, the scan figures, the credits and the reset.
     - minor
     - The tables were redone from the placed layout's own counts, and the
       busiest cut counts the lookup requests.
     - the specification's Spine wires section
   * - W9
     - The repair ceiling rested on 2,405 cells outside the classes, while
       the plan's text gave 8,869 of 12,982 on the buses; and the plan said
       nothing of a miss.
     - moderate
     - 8,869 was the inverters alone: the classes held 10,577 cells
       (1,708 buffers and 8,869 inverters) and the rest 2,405 (1,065 and
       1,340). The ceiling is the plan's 4,754 repeaters and 2,405 repair
       cells, plus 10%. A miss is listed as an open target.
     - the release's clock report (cells by role)
   * - W10
     - The scan feedthroughs are timed at 1 GHz, and given SLVT and the
       upper layers, though they carry data only in shift at 100 MHz.
     - minor
     - Kept: the specification times the scan ports in functional mode so
       that neither level needs an exception (Bank port budget, version 2).
       Hold in shift mode is sign-off's shift-mode hold check.
     - sign-off, both modes
   * - W11
     - The centre station stands where the clock trunk's centre and middle
       buffers need sites.
     - serious
     - Found in the release 1.3 candidate: the entry's wire down the middle
       channel reached ``clk_centre/A`` at 62.0 ps against the 60 ps clock
       slew limit, with 1,134 repeaters at 365.7 um. A working run with the
       stations half a stage east of the die's middle brought it to 60.0 ps
       at SS, still at the limit. Fixed in release 1.3: the entry's rows
       stand halfway down the channel, so that the port's driver takes the
       upper 61 um of wire and the entry buffer the lower 93 um; 40.7 ps at
       the entry's input and 34.0 ps at the centre's, at SS, in the
       release build.
     - the project's clock-slew check on the routed top
