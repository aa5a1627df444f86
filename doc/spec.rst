Thermal-CTX specification
=========================

Thermal-CTX is the context-to-page translator in the host interface of a 400G
DPU. It takes a 28-bit context key and returns the 52-bit host page frame that
the host's hash table holds for it. A shared top (``thermal_ctx``) hashes each
key to one of eight banks. Each bank (``ctx_bank``) caches 256 buckets of the
host table in SRAM, answers hits from them and, on a miss, walks the bucket's
overflow chain in host memory over a 512-bit AXI4 read port. The bank is
hardened once and placed eight times. The whole block is about 224,000 cells
and 40 SRAMs, and it is signed off in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

What the block does at its ports, including the encodings, the configuration
registers, the bucket format in host memory and the outcome of every case in
which requests meet, is given in the Thermal-CTX interface document. This
specification describes how the design does it.


Function and rates
------------------

Lookups and configuration packets arrive on one valid/ready port (``lk_``),
and each gets exactly one tagged response, in any order. The block accepts one
packet per cycle. At 1.0 GHz that covers the 595 Mpps of 400GbE with room to
spare, and one 64-byte bucket per cycle on the fill path matches the 64 GB/s
of PCIe Gen5 x16.

A hit is answered in 9 cycles against a limit of 12. Misses are bounded by
walks, not by bandwidth. Each bank has ``WALKS`` walk entries, and a walk has
one read outstanding, so with a host round trip of R cycles the block can
complete up to ``8 * WALKS`` misses per R cycles (112 at 14 walks). The
specification's goal is at least 90% of that.

The testbench measures these figures in its workload run:

=========================  =================================================================
Figure                     How it is measured
=========================  =================================================================
hit_latency_cycles         one hit with no other traffic, counted as under Pipeline and hit latency
lookups_per_cycle          lower of two all-hit streams with ``lk_req_valid`` held high,
                           one of random keys and one of a single key
misses_per_rtt             misses completed per 400 cycles in the steady state of an
                           all-miss stream of random keys, each read due 384 to 416 cycles
                           after its AR transfer, drawn uniformly, and one beat a cycle
                           picked at random among those due
walks                      ``WALKS``
=========================  =================================================================

The workload run also has an idle window, with the ports idle and the
configuration held, which gives the idle power.


Hash and bucket index
---------------------

The top hashes the key in two pipeline stages. The first adds the seed and the
second mixes the sum with two rotations of itself:

::

    m = (key + seed) mod 2^28
    h = m ^ rotl28(m, 5) ^ rotl28(m, 13)
    b = h mod 2^size

``b`` is the key's primary bucket. Its low three bits pick the bank, the next
eight the set inside the bank, and the rest (up to bit 23) form the 13-bit
bucket tag that the bank keeps beside the cached bucket. The bucket's address
is ``(base + b) * 64``, with ``base`` held as address bits 47:6. The mixing
step is one to one on 28 bits, so a fixed seed never makes two keys collide in
``h``, and the host can change the seed to spread keys differently. Because the
bank comes from the low bits, a table of any size uses all eight banks.

The size runs from 3 (8 buckets, one set per bank) to 24 (16 M buckets, a
1 GiB table). Below a size of 11 the high set bits are 0 and only part of each
bank's cache is used.

Here is one key worked by hand, with seed 0x00ABCDE, size 16 and a table base
of 0x0001000000 (base register 0x40000).

===============================  ==================================
Step                             Value
===============================  ==================================
key                              0x1234567
m = key + seed                   0x12E0245
rotl28(m, 5)                     0x5C048A2
rotl28(m, 13)                    0x048A25C
h                                0x4A6E8BB
b = h mod 2^16                   0xE8BB
bank = b[2:0]                    3
set = b[10:3]                    0x17 (23)
btag = b[23:11]                  0x01D (29)
address = (0x40000 + b) * 64     0x00013A2EC0
===============================  ==================================

In binary, m is ``0001 0010 1110 0000 0010 0100 0101``. Rotating left by 5
moves the top five bits ``00010`` to the bottom and gives
``0101 1100 0000 0100 1000 1010 0010``, and rotating by 13 gives
``0000 0100 1000 1010 0010 0101 1100``. The XOR of the three is
``0100 1010 0110 1110 1000 1011 1011``. If bank 3 gives this miss walk 5, the
read goes out with ARID ``{3'b011, 5'b00101}`` = 0x65.


Units
-----

The top holds the front end, the response merge, the read port, a reset
pipeline and the eight banks.

============  ==============  ================================================================
Unit          Place           Holds
============  ==============  ================================================================
ctx_front     west end        input register with one skid entry, opcode decode, configuration
                              registers, two hash stages, bank steering, a request queue of 4
                              per bank with 8 request credits towards the bank, and the drain
                              logic for configuration writes, INVALIDATE_ALL and FENCE
ctx_merge     west end        an 8-deep response FIFO per bank, a round-robin merge of those
                              and of the front end's own DONE and BAD_OP responses into the
                              ``lk_rsp`` register, and the response credits back to each bank
ctx_axi       east end        2 AR slots per bank with read credits, a round-robin read
                              arbiter into the AR register, and the R beat register, which
                              drives the fill bus with a per-bank valid decoded from RID[7:5]
reset         west and east   the pin registers of ``rst_n`` and the pipeline to each bank
============  ==============  ================================================================

``lk_req_ready`` is a register. It falls when the steering stage holds a packet
whose bank queue is full, during a drain and in reset. The hash stages and the
input register stall behind the steering stage, and the skid entry takes the
packet accepted in the cycle when ready falls. A packet for a full bank
therefore holds the port for every bank. We accept this head-of-line stall
because ready cannot depend on the bank: the bank is known only after two hash
stages, and a ready decided from the raw key would leave about 170 ps for the
hash after the 400 ps input and output budgets.

The top sends each bank the key, tag, opcode, set and bucket tag of its
packets, and drives the table base, chain limit and a one-cycle valid clear
(``cfg_clear``) to all banks. The base and chain limit are static between
drains.

Each bank holds these units.

=================  ===========================================================================
Unit               Holds
=================  ===========================================================================
bank_port          the 8-deep request FIFO, fill capture, the 4-entry response queue, and the
                   response and read-request output registers with their credit counters
                   (free-running clock)
bank_lookup        input arbitration, SRAM access, four slot comparators, the tag and valid
                   check, and the response or the hand-off to the walker
bank_walker        ``WALKS`` walk entries with their waiters, four fill-path comparators and
                   the miss queue of 8
bank_valid         256 valid bits in flops, one per set
ctx_sram_256x128   four data SRAM wrappers around ``fakeram_256x128``
ctx_sram_256x32    one tag SRAM wrapper around ``fakeram7_256x32``
ctx_clock_gate     the clock gate wrapper around ``ICGx1_ASAP7_75t_R``
=================  ===========================================================================

Input arbitration in ``bank_lookup`` takes, highest first, a fill install
(an SRAM write), a replay (a keyed waiter or the miss queue's head) and a new
request from the input FIFO. The SRAMs have one port, so this is also the SRAM
arbitration.


Bank ports
~~~~~~~~~~

The bank's ports are the same for all eight instances. ``bank_id`` is tied at
the top, and the bank forms its bucket number as ``{btag, set, bank_id}``.
Every output is a flop, and every input is captured in a flop of
``bank_port`` before use. Credit pulses are registered at both ends.

================  ====  =====  ===================================================================
Port              Dir   Width  Description
================  ====  =====  ===================================================================
clk               in    1      clock, pin at the middle of the port edge
rst_n             in    1      the top's pipelined reset, synchronous, active low. The valid
                               outputs and credit pulses are 0 from the first edge that samples
                               it low, and a request is taken at the first edge that samples it
                               high
scan_en           in    1      scan shift enable, also the test enable of every clock gate
scan_in           in    14     chain inputs
scan_out          out   14     chain outputs
bank_id           in    3      instance number, tied at the top
req_valid         in    1      one request from the top's queue
req_op            in    1      0 LOOKUP, 1 INVALIDATE_KEY
req_key           in    28     key
req_tag           in    10     tag
req_set           in    8      set
req_btag          in    13     bucket tag
req_credit        out   1      pulse, one entry of the request FIFO freed (the top starts with 8)
rsp_valid         out   1      one response
rsp_tag           out   10     tag
rsp_status        out   3      status
rsp_frame         out   52     frame
rsp_flags         out   8      flags
rsp_credit        in    1      pulse, one entry of the top's response FIFO freed (the bank
                               starts with 8)
ar_valid          out   1      one read request
ar_walk           out   5      walk number
ar_addr           out   42     address bits 47:6
ar_credit         in    1      pulse, one of the top's two AR slots for this bank freed (the
                               bank starts with 2)
fill_valid        in    1      one R beat for this bank
fill_walk         in    5      RID[4:0]
fill_resp         in    1      error flag, which the top sets for SLVERR, DECERR and EXOKAY
fill_data         in    512    RDATA, shared by all banks
cfg_base          in    42     table base, static between drains
cfg_chain_limit   in    3      chain limit, static between drains
cfg_clear         in    1      one-cycle pulse that clears every valid bit
================  ====  =====  ===================================================================


Pipeline and hit latency
------------------------

A request taken at edge 1 (the edge that accepts it, loading the input
register) has its response valid on ``lk_rsp`` after edge 9, so the hit
latency is 9 cycles counted from the cycle in which the request is presented
to the cycle in which the response is presented (edges 1 to 9 inclusive). The
edges are these, with no contention.

====  ==========================================================
Edge  Stage
====  ==========================================================
1     front-end input register
2     hash stage 1 (seed add)
3     hash stage 2 and steering into the bank's queue
4     bank input register, after crossing the spine
5     SRAM read
6     slot compare and frame select
7     bank response register
8     top response FIFO, after crossing the spine
9     merge and ``lk_rsp`` output register
====  ==========================================================

That is 9 of the 12 cycles allowed. The 3 spare cycles are kept for a spine
station in each direction, if flat timing shows that the far banks need them,
and for one register after the SRAM read if the SRAM's clock-to-output and the
compare do not fit in one cycle. Every bank gets the same stations, so the
latency never depends on the bank. Any station added on the spine comes out of
these spare cycles, because the packet pipeline fixes both the one-per-cycle
acceptance and the 12-cycle limit.

The valid bit is read at the compare stage from the flops, so a request one
cycle behind an INVALIDATE_KEY already sees the clear. When a clear and a set
of the same valid bit fall in one cycle, the clear wins. At the compare stage a
request is handled as follows, with ``cached`` meaning that the set's valid bit
is 1 and its tag word equals the request's bucket tag. Results enter the
response path, and misses go to the walker, from the decision stage in the
next cycle.

==================================================  =============================================
Request and state                                   Result
==================================================  =============================================
INVALIDATE_KEY                                      clear the set's valid bit whatever bucket it
                                                    holds, mark the walks of the bucket, and
                                                    answer DONE
LOOKUP, cached, a slot matches                      HIT with the lowest matching slot
LOOKUP, cached, no match, link not valid            NOT_FOUND
LOOKUP, cached, no match, link valid, limit 0       CHAIN_LIMIT
LOOKUP, cached, no match, link valid, limit 1-4     overflow miss, walk from the link with one
                                                    link counted
LOOKUP, not cached                                  primary miss
==================================================  =============================================

Credits carry the flow control over the spine, so every bank port is
registered at both ends. The response credit loop is 6 cycles with a spine
station each way and a registered credit counter, and the response FIFO of 8
covers it, so one bank alone can return a response in every cycle. The bank's
8-deep request FIFO covers the request credit loop in the same way. A FIFO of
4 would hold a single hot key to 0.67 lookups per cycle. The FIFO is the input
register and a 7-entry array behind it. The array's read and write pointers
wrap from entry 6 to entry 0, so index 7 is never read after reset, as
``make fifo-proof`` proves.


Memories and bucket format
--------------------------

A bucket is 64 bytes: four 112-bit slots (key, flags, frame, valid bit and
reserved bits) and a link word, as laid out in the interface document. The
bank stores it across five SRAMs at the address of its set.

================  ======================================================================
Memory            Contents at address ``set``
================  ======================================================================
data SRAM i       bits 111:0 slot ``i``, bits 127:112 link bits ``[16*i+15 : 16*i]``
tag SRAM          bits 12:0 bucket tag, bits 31:13 zero
bank_valid        ``valid[set]``, in flops
================  ======================================================================

Splitting the slots this way puts each slot comparator beside its own SRAM,
and the link is reassembled from the four top fields. A bank holds one bucket
per set, so the cache is direct-mapped with 256 entries a bank and 2,048 in
all.

The wrappers pass the kit macro's ports (``rd_out``, ``addr_in``, ``we_in``,
``wd_in``, ``clk``, ``ce_in``). Read data is valid in the cycle after a read
(``ce_in`` 1, ``we_in`` 0) and unknown otherwise, and a write returns no read
data. ``ce_in`` is held low when the SRAM is idle. The valid bits are in flops
rather than in the tag SRAM so that INVALIDATE_ALL and reset clear all 256 in
one cycle.


Miss protocol
-------------

A miss is handed to ``bank_walker``. A walk follows one key's chain from its
primary bucket, one read at a time, and keeps its outcome until every request
of its key waiting on it has been answered. The hard parts are merging misses
without losing any, keeping the cache and the answers consistent across
invalidations, and never blocking the fill path.

Walk entries
~~~~~~~~~~~~

================  ============================================================================
Field             Meaning
================  ============================================================================
busy              the entry is in use
key               the key K that the walk looks for
primary bucket    set and bucket tag where the chain starts
read state        needs read, read outstanding or finished
count             links followed so far, 0 to 4
data              the link address while the walk follows a link, then the outcome's frame
status, flags     the outcome, once finished
holds             the walk holds its set and may write its primary beat into the SRAMs
ready             the holder's primary beat has been installed, or its read has failed
marked            an invalidation has hit the walk while its read was issued or outstanding
tag slots         the originator's tag and up to 4 tags of other lookups of K
keyed waiters     up to 2 {key, tag} pairs of lookups of other keys in the same bucket
================  ============================================================================

The address of a read is formed when it is issued, from the table base and
the primary bucket at count 0 and from the data field otherwise, so the entry
keeps one 52-bit field for both. At ``WALKS`` = 14 the walker and its miss
queue take about 256 flops a walk (see Walks per bank).

A walk is *open* while it is reading or still owes a response to a tag slot.
Once its last own-key response has been sent it is *closed*. A closed walk
may stay busy for its keyed waiters, but it takes no more lookups of its key
and an INVALIDATE_KEY leaves it alone. This matters because INVALIDATE_ALL and
configuration writes mark no walks, so an old outcome that could still be
joined would outlive them.

Joining and starting walks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss is decided in the stage after the compare. For a miss of key K in set s
with bucket tag t, the first rule that applies decides.

====  ============================================================  =========================================
Rule  Condition                                                     Action
====  ============================================================  =========================================
1     an open walk has key K and primary bucket (s, t)              join it in a tag slot
2     primary miss, and the walk holding s is of bucket t and not   join it as a keyed waiter
      ready, or installed its beat in the cycle before
3     primary miss, and s is held otherwise                         start a walk at the primary address that
                                                                    does not hold s
4     primary miss, s is not held                                   start a walk at the primary address that
                                                                    holds s
5     overflow miss                                                 start a walk at the link address with
                                                                    count 1, not holding s
====  ============================================================  =========================================

When the chosen walk has no free slot, or no walk is free, the miss goes to
the miss queue. Rule 1 covers overflow misses too, so repeated lookups of a
key found in an overflow bucket share one read of each bucket. A walk that
does not hold its set reads, compares and follows links like any walk but
never writes the SRAMs.

Rule 2's window closes with the install. The cycle after the install is
included because a lookup that read the SRAM just before the install compares
in the install cycle, still sees the valid bit clear, and is decided one cycle
later. After that, a primary miss of the held bucket can only follow a clear of
the set's valid bit by an invalidation of another bucket of the set. Such a
miss starts its own walk under rule 3. If it joined instead, two keyed waiters
would keep the set held for each other: each replay would miss, find the set
still held for the other waiter and join again, without end. A failed primary
read closes the window at once.

Fills
~~~~~

A walk's read goes out with ARID ``{bank, walk}``, so IDs are unique in flight
and beats may return in any order. Fills are never refused. ``bank_port``
captures the beat, and in the next cycle the fill takes the SRAM port ahead of
all lookups. The four fill-path comparators match the walk's key against the
beat whatever bucket of the chain it is, and the outcome is stored in the walk
entry until the response path has room. A full response path therefore never
blocks a fill.

On a fill, the walk does the first of these that applies:

* If it is marked, or marked in this cycle, it discards the beat, clears the
  mark and restarts (see Invalidation).
* If RRESP is an error, the outcome is BUS_ERROR and nothing is installed.
* Otherwise the beat is compared. A slot match gives HIT, a null link
  NOT_FOUND, a valid link with the count below the chain limit a read of the
  next bucket with the count raised by one, and a valid link at the limit
  CHAIN_LIMIT. If the count is 0 and the walk holds its set, the beat is also
  written into the SRAMs and the set's valid bit is set at the end of the
  cycle.

In both of the last two cases a holder with count 0 becomes ready. A link that
loops back is followed like any other, and the count ends it.

Once a holder is ready, its keyed waiters replay through ``bank_lookup`` as
fresh lookups, where they hit or miss like any other request. A keyed waiter
keeps its slot until its replay takes the SRAM port. When several ready walks
have keyed waiters, their replays are granted round-robin over the walks, and
the pointer moves only on a grant, so a stalled replay path never lets one
walk's waiters pass another's twice. Keyed waiters are never
answered from the walk's outcome, so a read error reaches only the lookups of
the walk's own key.

The walk stops holding its set at the end of a cycle that began with the walk
ready and its keyed store empty, unless a keyed waiter joins in that cycle. It
is freed at the end of a cycle that began with it finished, with no tag slot
and no keyed waiter left, and in which nothing joined. Counting from the start
of the cycle matters: a lookup compared in the install cycle joins in the cycle
after, and a release decided from the same cycle's store would leave that
waiter behind a walk that no longer holds the set, which another walk could
then overwrite. Because a set has one holder at a time, a later fill can never
overwrite a bucket whose waiters have not yet replayed.

The outcome goes to each tag slot in turn, one response per cycle.

Invalidation
~~~~~~~~~~~~

INVALIDATE_KEY travels in order with the lookups of its bank. At the compare
stage it clears the set's valid bit and marks every busy walk whose primary
bucket is the key's, wherever that walk is along the chain. What the mark does
depends on the walk's read state.

=============================================  ==========================================================
Walk                                           Effect of the mark
=============================================  ==========================================================
needs a read, not issuing in this cycle        restarts in place
issues its read in this cycle                  marked, and the beat of that read is discarded
read outstanding                               marked, and its next beat is discarded, after which it
                                               restarts
finished, still owing a response               discards its outcome and restarts
closed                                         nothing
=============================================  ==========================================================

A restart sets the count to 0, so the next read is of the primary bucket,
and clears ready. Requests that joined before or after the mark are answered
from the restarted walk. When a mark and a fill of the same walk fall in one
cycle, the mark wins. The walk restarts at its primary bucket because a link
that it read before the invalidation may point at a bucket that the host has
since freed.

A restarted walk keeps its hold on the set if it still has one. Such a walk
takes keyed waiters again under rule 2 and replays them only after its new
install. A restarted walk that has given up its set installs nothing, since
another walk may have installed a different bucket whose waiters have not yet
replayed.

A miss is decided one cycle after its compare. An overflow miss decided in the
cycle in which an INVALIDATE_KEY of its bucket compares therefore carries a
link read before the invalidation, and the walk that it starts is not marked.
Such a walk starts at the primary bucket with count 0, without holding the
set.

INVALIDATE_ALL, FENCE and every configuration write drain the whole block.
``ctx_front`` stops accepting, waits until every earlier packet has been
answered, acts and answers DONE itself. No walk is busy after a drain.
INVALIDATE_ALL and every write of the base, size or seed send ``cfg_clear``,
which clears every valid bit of every bank in one cycle.

Response path
~~~~~~~~~~~~~

Pipeline results (HIT, NOT_FOUND, CHAIN_LIMIT, DONE) and walk outcomes share
one in-order response path, a 4-entry response queue in ``bank_port`` in front
of the response register, which sends against the 8 response credits. A
response counts as sent when it enters the queue. A pipeline result and a walk
outcome never enter in the same cycle, and the pipeline result goes first. A
walk outcome enters only if the queue keeps an entry for every request in the
pipeline and one more for a request taken in the same cycle.

While hits stream in, each entry that a response credit frees could go to a
new hit, and a waiting outcome would never find its two spare entries. So the
bank counts the requests that it takes from its FIFO while an outcome waits,
and after 8 of them it takes no more until an outcome has entered the queue,
and the count then starts again (``BANK_OUTCOME_PASSES``). Replays and fills
go on, and the requests already in the pipeline enter ahead of the outcome.
The outcome then enters as soon as the top has returned enough response
credits for the queue to fall to two entries. Outcomes enter one at a time,
one for each lookup that waited on a read, in turn among the walks. A walk
outcome therefore waits behind at most 8 newer requests for each outcome that
enters ahead of it and for itself. While the response path is full and no
credit returns, nothing passes the outcome, so an INVALIDATE_KEY of its bucket
can still reach it in the compare stage.

The DONE of INVALIDATE_KEY enters the queue from the decision stage, one
cycle after its compare has marked the walks. A walk outcome that entered
before then was found before the invalidation, and after the mark the walk's
outcome is either discarded or the walk is closed. So no response that leaves
after the DONE carries an entry that the invalidation removed.

Miss queue and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss queue holds 8 misses as ``{key, tag, set, btag}``, never a link or an
address. Its head replays through ``bank_lookup`` as a fresh lookup once a walk
or a slot has been freed since the head was queued or last tried. A miss queued
in a cycle in which something is freed is ready at once, since it could
otherwise wait for an event that never comes. A replay that still finds no room
goes to the tail. A queued overflow miss therefore starts again from its
primary bucket and cannot follow a link read before an invalidation. Keyed
waiters replay ahead of the queue's head.

Keyed waiters hold miss queue entries in reserve, so that a replay always finds
room. The bank takes a request from its input FIFO only if queued misses,
stored keyed waiters and requests in the compare and decision stages are
fewer than 8, and the response queue has an entry for each request in those
stages and one for the new request. Hits keep flowing while walks are busy.
These two conditions and the hold for a waiting walk outcome (Response path)
are the only ones that stop the bank taking requests. Its queue in the top then
fills, and the lookup port stalls as described for ``ctx_front``.


Protocol model check
--------------------

The miss protocol was model-checked in Murphi before the walker RTL was
written, and the models were brought in line with the walker as built. Both
are at the smallest size at which requests collide: one bank, two walks, three
request tags and three keys in one set, two of them sharing a bucket, with
buckets of 2 slots, a chain limit of 1, 1 tag waiter beside the originator, 2
keyed waiters a walk and a miss queue of 2. ``make model`` runs them outside
CI, and each must finish within five minutes.

==================  ==========================================  ============  ========
Model               What it holds                               States        Run time
==================  ==========================================  ============  ========
bank_messages.m     requests, reads, beats, replays and         13,224,957    168 s
                    responses as separate steps in any order,
                    a second set with a fourth key, one read
                    error, a host change in place or a move
                    that unlinks and frees the overflow bucket
bank_pipeline.m     the bank cycle by cycle: SRAM port,         3,002,694     176 s
                    compare and decision stages, fill
                    processing, walk table, miss queue and a
                    response path of 3, with the same-cycle
                    rules above
==================  ==========================================  ============  ========

Both check ownership (one holder per set, and no install over a bucket whose
keyed waiters have not replayed), data (a HIT never carries a version below
the one that an answered INVALIDATE_KEY or INVALIDATE_ALL removed, nor a frame
of a freed bucket), order (one response per request, no outcome of a marked
walk, no overflow of the response path or miss queue), deadlock, and progress:
once requests and host changes stop, at most 6 replays may pass without a walk
being started. A run also fails if any of its cover points is never reached,
among them the six cases of the second review (S1 to S6).

The models leave out configuration writes (INVALIDATE_ALL and FENCE are single
steps after a drain), the top, reset and clock gating, the walker's replay
stage register, and round-robin arbitration (the lowest walk goes first).
The message model has no pipeline, and the cycle model has no read errors, one
set and only in-place host changes. So taking out the rule for an overflow miss
beside an invalidation is caught by neither model, and the loop of rule 2
needs a fourth request there. A fourth tag and a second host change were not
tried.

The models found five faults in the rules as first written. Each became a
rule above and a testbench case.

====  ====================================================  ==================================
Case  Counterexample                                        Change
====  ====================================================  ==================================
C1    A walk that had answered all its own lookups was      closed walks take no tag waiters
      marked but not restarted, and a later lookup of its
      key joined it and got the old outcome.
C2    After INVALIDATE_ALL, which marks no walk, a lookup   closed walks, as for C1
      joined a finished walk and got a version older than
      the DONE.
C3    A keyed waiter replayed into a full miss queue, and   keyed waiters hold miss queue
      holding it back until there was room deadlocked.      entries in reserve
C4    A lookup compared in the install cycle joined as a    release and free counted from the
      keyed waiter while the walk released its set in the   start of the cycle, and rule 2's
      same cycle.                                           window reaches the cycle after the
                                                            install
C5    Under rule 2 with no window, two keyed waiters of a   rule 2's window, and a later miss
      walk whose primary read failed, or whose set had      of the held bucket starts its own
      been cleared by an invalidation of another bucket,    walk
      replayed and rejoined for ever (caught by the
      progress bound).
====  ====================================================  ==================================


Clocking
--------

There is one clock, ``clk``, with no asynchronous clocks. Scan shift runs on
the same pin at 100 MHz.

Clock entry and trunk
~~~~~~~~~~~~~~~~~~~~~

Each bank's clock pin is at the middle of its port edge, so the pins of the
upper and lower bank of a column face each other across the spine. The bank's
own tree takes about 160 ps at SS from that pin to the middle of its earliest
and latest register (about 184 ps to the mean of its registers), and the
top's registers must be clocked close to the banks' registers, because both
levels' port budgets count from their own mean. The top's insertion is
therefore set by the wire and buffers from ``clk`` to the bank pins plus the
bank's own insertion.

Release 1.0 had ``clk`` on the west edge at the spine. The farthest bank pins
(``u_bank3`` and ``u_bank7``) are then 642 um along the spine and 33 um across
it from the pin. A repeated line on M6 or M7 at SS takes about 0.35 ps/um
here, so those pins could not be reached in under about 230 ps, and with the
bank's own insertion the top's mean could not come below about 390 ps,
whatever tree was built. The die's centre is 276 um from the outer bank
columns, so ``clk`` enters there instead.

``clk`` is a pin on the north edge at the middle of the die (x = 365.7 um), on
M7, above the 10.4 um channel between ``u_bank5`` and ``u_bank6``. The input
is driven by a BUFx4 (the port budget's driver, clocks included), which would
give a 90 ps edge at the end of the 150 um of wire down the channel, against
the 60 ps clock slew limit. Four rows of 0.27 um (153 sites, 8.262 um wide)
in that channel therefore hold the entry buffer, with a tap cell at each end
of each row. The top's grid reaches them: its M1 and M2 rails follow the
rows, and two of its M5 straps run down the channel.

Releases 1.1 and 1.2 put the rows at the channel's north end, next to the
pin, so that the entry buffer drove the whole channel. With the spine's
repeater stations beside the centre buffer that wire reached the centre's
input with a 62.0 ps edge at SS (release 1.3 candidate). From release 1.3
the rows stand halfway down the channel (below y = 242.7 um): the port's
driver takes the upper 61 um of wire and the entry buffer the lower 93 um,
with no stage added. The port's net keeps the trunk's double spacing. In the
release build the edges are 40.7 ps at the entry's input and 34.0 ps at the
centre's, at SS. Rows 40% of the way down gave 36.3 and 40.4 ps, and the
halfway place was kept for its timing (the spine plan's runs W and X).

The trunk is an H-tree along the spine, built of BUFx24 (SLVT), with every
stage driving at most about 95 um of wire. Its nets keep
double spacing. Wider wires are not used, because the router keeps a wider
wire on M4 to M7 only where the vias under it can be as wide.

=====================  ====================================  ===========================================
Stage                  Place                                 Drives
=====================  ====================================  ===========================================
entry                  channel rows, halfway down            93 um down the channel to the centre
centre                 spine middle, die centre              the two middle buffers, 92 um either side
middle (2)             spine middle, 92 um either side       the half buffer 92 um further out
half (2)               spine middle, 184 um either side      the column and branch buffers of the two
                                                             columns of its half, 92 um either side
column (4)             spine middle, at each bank column     the two bank pins of the column, 33 um
                                                             above and below
branch (4)             beside the column buffer              the top's branch of the column: a pad
                                                             chain and two taps 46 um either side
tap (8)                spine middle, every 92 um             the clock gates and the free-running group
                                                             of its 92 um slice of the spine
=====================  ====================================  ===========================================

The four column buffers are the same distance from the centre, so the eight
bank pins see the same wire and the same buffers. Every stage is placed by a
script that finds the banks, their clock pins, the channel and the clock gates
by query, and the trunk cells are locked once they are legalized.

Top registers and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

8,162 of the top's 8,512 flops sit behind 120 clock gates (fan-out 11 to 73,
and 519 behind the fill register's gate), and 350 run free. A gate is placed
at the middle of its registers. Five gates (the input, skid and hash stages
of ``ctx_front``, the fill register and the AXI output register) and a few
response FIFO entries have registers spread over 50 to 170 um of the spine,
for example the skid entry's bits next to the lookup pins and next to the hash
stage. Such a gate gets a copy for each 50 um stretch of its registers, placed
at the middle of them and sharing the gate's enable and test enable, so that
no gated branch needs a deep tree of its own. Before the copies the skid
entry's registers were clocked 90 ps after the top's mean at FF, which a port
input cannot meet hold against.

Each tap drives the gates of its slice and one group buffer for the slice's
free-running flops, which takes the place of a gate. The tree builder builds
the trees below the taps, the gates and the group buffers. It balances each
of those trees, but not the groups of a slice against each other: a group of
a few free-running flops came 95 ps before the top's mean at SS. So the
flow measures the mean arrival of every group after the tree is built, and a
group that comes more than half a delay stage (9 ps) before the top's mean
gets as many delay buffers as its lead needs, in each of up to four rounds,
as long as its deepest register stays within 12 levels. A free-running
group gets them in front of its group buffer. A gated group gets them behind
its gate, where they stand still while the gate is closed, unless the gate's
enable starts at a port of the top or of a bank, or has under 60 ps of setup
slack beside the delay. Such a gate must see the clock late as well: the port
budgets count from the mean arrival, and the gating check of an ICGx1 takes
about 78 ps at SS. The gates of the lookup stages, the AXI output and fill
registers, the read-request slots and a few response entries keep their
delay in front.

The banks' registers are about 160 ps behind the column buffer and the top's
about 100 ps behind the branch buffer, so the top's branch carries a pad
chain between the branch buffer and its taps. Its length is set from the
measured difference after the leaf trees are built, a stage at a time, until
the top's mean arrival is within 15 ps of the banks' registers at SS. A pad
moves every register of the top one level down, and the group balance has
already taken some to 12 levels, so a pad goes in only where the deepest
register stays within 12 levels. In release 1.4 the difference at the
placement's estimate is 14.1 ps, within the 15 ps, so the alignment adds no
pad, and the routed top's registers come about 8 ps before the banks'.

Insertion budget
~~~~~~~~~~~~~~~~

=============================================  ==========  ==========
Part, at SS                                    Plan        Limit
=============================================  ==========  ==========
``clk`` to the bank pins                       about 205
bank pin to the bank's registers (mean)        184         200
top's mean                                     about 365   340
top's levels from ``clk`` to any sink          12          12
=============================================  ==========  ==========

The trunk is five buffers of about 30 ps each and 460 um of wire, so the
top's mean comes to about 365 ps and misses the 340 ps target. Only a shorter
tree inside the bank can take it lower.

Every bank and top register shares the entry, centre and middle buffers, and
a bank shares its half buffer with the top registers of its half of the spine,
which keeps the clock path that on-chip variation derates between them short.

Both levels' constraints limit the slew on clock paths to 60 ps in both
modes (``set_max_transition -clock_path``), and both trees are built to meet
it at SS.

Clock gates
~~~~~~~~~~~

An ungated tree to eight banks would leave little of the idle power target,
and a gate near the top's root would add insertion delay that every bank
budget must carry. The gates are therefore inside the bank, where their delay
is part of the bank's own insertion and the same in all eight places. A small
free-running branch clocks ``bank_port`` and the wake logic. One root clock gate
feeds the rest of the bank, and the fill capture register has its own gate.
Synthesis infers finer gates for register groups with enables. The top gates
its queues, FIFOs, hash stages and fill register in the same way.

=========================  ===================================================================
Gate                       Enable
=========================  ===================================================================
bank root                  registered busy state, a request or fill just captured, the
                           registered reset, ``cfg_clear``
fill capture               ``fill_valid``, the registered reset
every other gate           its own enable, the registered reset
=========================  ===================================================================

The registered reset and ``cfg_clear`` are in the enables because a synchronous
reset or clear reaches a flop only on a clock edge. Without them an idle bank
would keep random walk state and valid bits after power-up, and INVALIDATE_ALL
would not reach a sleeping bank. The enable of every gate must be 1 in every
cycle in which a flop behind it would change, and the testbench catches a gate
that closes too early. Every gate's test enable is ``scan_en``.

The bank's insertion delay is planned at 200 ps or less at SS. Port budgets at
both levels count from the mean clock arrival at that level's registers, so
insertion that every register shares takes nothing from them. The port
registers must therefore sit within 30 ps of that mean.


Reset
-----

``rst_n`` is synchronous and active low. The west end and the east end each
register it straight from the pin, and the four handshake outputs
(``lk_req_ready``, ``lk_rsp_valid``, ``m_axi_arvalid``, ``m_axi_rready``) have
their next state ANDed with the pin, so they are low from the first edge that
samples ``rst_n`` low. A reset pipeline carries the reset on to each bank. Every
register that faces the spine, in the top and in the bank, takes the reset at
the same edge, so no credit, response or read request passes between a level
in reset and one out of it.

Reset clears every control register: the configuration registers go to their
reset values, every valid bit is cleared, every walk, waiter, queue and FIFO is
emptied, the credit counters return to 8 request credits, 8 response credits
and 2 read credits per bank, and the top's output registers go to 0. Data
registers behind a valid flag, the bank's response and read-request fields
among them, and the SRAM contents are not reset. The ports in reset,
the packet dropped at the reset edge and the first packet after reset are
given in the interface document.

The minimum reset length is 16 cycles. The reset passes the pin register, the
reset pipeline and the bank's own reset register, at most four edges with a
spine station. It then opens every clock gate through the registered reset (one
edge) and reaches every flop behind a gate (one more edge). That is at most 6
edges, and 16 cycles leaves more than twice that as margin for stations that
the layout may add. The pipelines need no extra time, because their valid
flags are reset directly rather than drained. Every register on the credit
loops takes the reset at the same edge, so no credit is in flight when reset
ends, whatever the loop's length. Host reads are the one loop that reset cannot
clear from inside, so the AXI target is reset with the block. Otherwise a beat
of a read issued before the reset would reach a walk entry that has since been
reused.

``lk_req_ready`` rises only after the reset has left every bank.


Scan
----

Every flop is a scan flop (``SDFHx1_ASAP7_75t_R``). Its QN output inverts, so
the data inverts at every flop along a chain, and the scan shift simulation
expects that. Chains hold at most 500 flops. Their number at each level is the
synthesized flop count divided by 450, rounded up, with ``WALKS`` at its final
value, which leaves room for the chains to be unequal after stitching by
location. The bank synthesized with 6,119 flops at ``WALKS`` = 14, which gives
14 chains a bank, and the top's own logic with 8,512, which gives 19. If a
later synthesis needs another chain, the scan port width changes with it.

The top wires every bank chain to its own top-level ports, so there are 131
``scan_in`` and 131 ``scan_out`` pins (19 + 8 x 14). Bits 18:0 serve the top's
own chains and bits ``[19+14*k +: 14]`` the chains of bank ``k``. The chains of
``u_bank0`` and ``u_bank4`` go to west pins and those of the other six banks to
east pins, so no scan wire crosses the spine's busiest cut. The top's own 19
chains have their pins on the west edge, among the lookup port's pins. In the RTL each level's ``scan_out`` is
tied to 0 and ``scan_in`` is unread, because the chains are stitched by the
layout flow.


Floorplan
---------

Bank
~~~~

The bank's size comes from its SRAMs and its cells.

=====================================  ============================================
Item                                   Area
=====================================  ============================================
4 x ``fakeram_256x128`` (16.72 x 84)   5,618 um2
1 x ``fakeram7_256x32`` (8.36 x 42)    351 um2
7,000 scan flops at 0.36 um2           2,520 um2
19,000 other cells at about 0.1 um2    1,900 um2
total                                  10,389 um2
core at 54% utilization                19,240 um2
1.5:1 rectangle                        170 x 113 um
=====================================  ============================================

The cell figures are a first estimate, and the size is derived again from the
first synthesis.

The port edge is the long north side in the bank's own frame. The four data
SRAMs stand upright against the south edge, starting from the west side, in
two pairs whose pin edges face each other. Each pair has a channel of about
20 um for its two slot comparators. The tag SRAM stands beside the pairs, so
the SRAM group is about 120 um wide (4 x 16.72 + 2 x 20 + 8.36 plus halos) and
leaves a column of about 50 x 84 um free at the east side. The port unit and
the response logic take the band of about 29 um between the SRAMs and the port
edge. The walker takes the east part of that band and the east column, under
the fill and read-request pins. The band alone could not hold this logic, as
it would be about 85% full.

All bank pins are on the port edge: request and response pins in the west
half, read-request and fill pins in the east half, and ``clk`` in the middle.
That is about 790 signal pins on 170 um, most of them the 520 fill inputs in
the east half. The bank routes signals on M1 to M6.

Top
~~~

The lower row holds ``u_bank0`` to ``u_bank3`` at R0, west to east, with port
edges north. The upper row holds ``u_bank4`` to ``u_bank7`` mirrored (MX), with
port edges south, so ``u_bank4`` sits above ``u_bank0``. The spine between the
rows holds the top logic, with ``ctx_front`` and ``ctx_merge`` at the west end
and ``ctx_axi`` at the east end. Channels between banks are 10 um wide.

Every bank has its own request and response buses from the west end and its
own read-request bus to the east end. The fill bus and the configuration bus
run the whole spine. The busiest cut is between the first and second bank
columns.

=======================================================  =========
Wires across the cut                                     Count
=======================================================  =========
request and response buses of six banks (137 each)       822
read-request buses of ``u_bank0`` and ``u_bank4`` (49)   98
fill bus and the two fill valids west of the cut         521
configuration bus                                        46
total                                                    1,487
=======================================================  =========

The spine is sized for about 1,520 wires to leave room for the reset pipeline
and spare wires. At about 25 usable horizontal tracks per micron of spine
height, counted over M2, M4 and M6 together, that needs about 61 um, and we
plan a spine of 65 um, which the first global route confirms or corrects. The
die is then about 720 x 300 um (4 x 170 + 3 x 10 um wide, 2 x 113 + 65 um
high, plus the edges).

``lk_*`` and ``rst_n`` are on the west edge at the spine and ``m_axi_*`` on
the east edge at the spine. ``clk`` is on the north edge at the middle of the
die, above the channel between ``u_bank5`` and ``u_bank6``, as the Clocking
section explains. The scan pins are split between the west and east edges as
given under Scan. The top routes signals on M1 to M7,
and M7 crosses the banks.


Power grid
----------

M8 and M9 carry power. In the bank, the standard cells sit on M1 and M2 rails,
M5 straps also tap the SRAMs' M4 supply stripes, and M6 straps are the bank's
supply pins. The top has its own grid in the spine, and an M8 and M9 mesh over
the whole die drops to the bank's M6 pins through via stacks kept clear of the
M7 signal tracks. The top is fed at modeled bump sites on M9, at a fixed pitch
for each rail, and never over all its straps at once, which would hide the
drop.

The M9 straps are 1.96 um wide and come in VDD and VSS pairs every 6.144 um,
which is a thirtieth of the bank step, so every bank has one pair astride its
middle. That matters because the drop analysis draws a bank's whole current at
the middle of each of its M6 supply pins, and a bank's M6 strap (0.288 um) has
about 1.3 ohm per um. With the nearest stack 5.6 um from the middle, as in the
first grid, that strap alone cost about 7 mV. Over a bank the M8 straps (1.6 um)
fill every gap between the bank's M6 supply pairs, the two nets in turn, and
each M9 strap drops to every M6 strap of its net through a stack of at most six
columns of square cuts. Wider stacks break the M7 width limit (640 nm across),
and the kit's bar-shaped V6 cuts for wide straps stand closer than its V6
spacing rule.

The bumps stand on a checkerboard centred on the die. Each rail has a bump
every 50 um in both directions, and the VSS bumps sit 25 um from the VDD bumps
in x and y, so the die has 90 VDD and 70 VSS bumps. A bump is a 16 um pad that
joins every M9 strap of its net wholly under it (two or three). The sign-off
configuration feeds each such strap at three points 6 um apart, and
scripts/bump_sources.py writes those points from the grid's DEF.

Static drop is shared out between the levels because their drops add. The
bank is allowed 1.0% and the top 2.0%, which together make the 3% per rail of
the specification. The SRAM power used for the drop is 4 mW per 256x128 and
1.5 mW per 256x32, or 17.5 mW a bank. These are estimates, because the kit's
SRAM models carry no power data, and every drop figure that rests on them is
an estimate too.


Spine wires
-----------

Every bus between the top's units and the banks runs along the spine. Up to
release 1.2 the layout's setup repair buffered these wires one net at a
time: 12,982 buffers and inverters at the top, 10,577 of them on the
spine's buses and 6,819 on the fill bus alone, with 889 tracks of
global-route overflow over the router's reserve. From release 1.3 the
spine's long wires are planned by bus class. Each class has its layers and
its repeater, the repeaters stand in stations at fixed places along the
spine, and the layout's repair sees only the nets that the plan leaves to it.
``flow/thermal_ctx/spine_wires.tcl`` builds the plan in the placement stage.

Cross-section
~~~~~~~~~~~~~

The spine is 65.07 um high (241 row pitches, 233 of them with rows) between
the lower banks' north edges at y = 118.80 um and the upper banks' south edges
at y = 183.87 um. The banks block M1 to M6, so every wire along the spine runs
on M2, M4 or M6 inside it. The table gives the tracks that remain for signals
once the spine's grid, the clock trunk and the rows' rails have taken theirs,
read from the floorplan and power grid.

=====  ==========  =====  ======================================  ===================
Layer  Direction   Pitch  Taken                                   Left for signals
=====  ==========  =====  ======================================  ===================
M2     horizontal  36 nm  234 tracks by the row rails             1,452 of 1,686
M3     vertical    36 nm  1.85 /um by the rails' via stacks       25.9 /um of length
M4     horizontal  48 nm  439 tracks cut every 4.32 um by the     917 of 1,356
                          grid's M2-to-M5 via stacks
M5     vertical    48 nm  1.85 /um by the grid's straps           19.0 /um of length
M6     horizontal  64 nm  23 tracks under the M8 straps' stacks,  978 of 1,016
                          up to 15 for the clock trunk
M7     vertical    64 nm  0.70 /um by the grid's stacks           14.9 /um of length
=====  ==========  =====  ======================================  ===================

Over a bank only M7 is free, 15.6 tracks per um of the bank's width, of which
the M6-to-M9 via stacks of the bank's supply cut 3.5 every 4.32 um. M7 there
carries the clock's entry and the legs to the bank pins, and no bus runs
across a bank. The global router keeps 30% of M2, 25% of M4 and 15% of M6 in
reserve, so a cut of the spine offers about 1,016, 688 and 831 horizontal
tracks on the three layers, 2,535 in all.

Bank pins stand on the spine's edges, on M5 (lookup requests, read requests,
configuration and half the fill bus) and M3 (responses, credits, scan and the
other half of the fill bus). A column's 1,040 fill pins, 520 on each of its
two banks, stand within 32 um of each other, so the fill bus needs M3, M5
and M7 together to turn into them.

Bus classes
~~~~~~~~~~~

A class is found by the bank pins that its nets reach, or, for the lookup
requests, by the queue registers that they load. Each bank's request queue
in ``ctx_front`` stands beside its bank, so the lookup's long way runs from
the front end's hash stage to the eight queues, and from a queue to its bank
pins is a short hop.

==================  ======  =======================  =========================  =============  =====
Class               Bits    Source                   Sinks                      Longest (um)   Layers
==================  ======  =======================  =========================  =============  =====
lookup request      62      hash stage, west end     eight queues, by the       about 600      M3-M7
                                                     banks
request credit      1 x 8   bank pin                 front end                  180            M2-M5
response            74 x 8  bank pin                 merge FIFOs, x 83 to 348   389 (u_bank3)  M2-M5
response credit     1 x 8   merge                    bank pin                   329            M2-M5
fill                520     AXI fill register, east  all eight banks            605 (u_bank0)  M3-M7
read request        48 x 8  bank pin                 AXI slots, x 410 to 641    353 (u_bank0)  M2-M5
read credit         1 x 8   AXI unit                 bank pin                   353            M2-M5
configuration       46      front end, x 200 to 224  all eight banks            495 (u_bank7)  M3-M7
reset               1 x 8   reset pipeline           bank pin                   168            M2-M5
scan in, scan out   14 x 8  top port, west or east   bank pin, or the reverse   542 (u_bank1)  M5-M7
==================  ======  =======================  =========================  =============  =====

The busiest cut for the classes lies between the second and third bank
columns. About 1,180 class wires cross it: the fill bus (532 wires with walk,
response and valids), the read-request buses of two columns (192), the
responses of four banks (295), the configuration bus (46), the lookup
requests (62) and 55 scan wires, with about 430 nets of the top's other logic
beside them. The buses of both bank rows (fill, configuration and lookup
requests, about 640 wires) are given M4 and M6, 1,519 tracks with the
reserve taken off. The other buses of one row (responses, read requests,
credits and reset, about 490 wires) are given M2 and M4, which they share
with the other logic. The scan feedthroughs keep to M6, at double spacing.
Every range includes the vertical layers that reach the pins. A single
horizontal layer per class left M6 short by 1,790 tracks at the first global
route, so the ranges stay ranges.

Repeater and stations
~~~~~~~~~~~~~~~~~~~~~

The stage length follows from the kit's wire values and the cells' SS
tables, iterated to a steady slew along a line. The placement estimate takes
M4 at 20.3 ohm/um and 0.189 fF/um and M6 at 11.9 ohm/um and 0.176 fF/um. The
release 1.2 top's extracted wires give M4 18.2 ohm/um and 0.158 fF/um, but a
bus packed at the minimum pitch carries 0.24 to 0.27 fF/um.

=====================  =================  =================  =============
Repeater, 150 um       M4 (ps/um)         M6 (ps/um)         Slew (ps)
stage, placement RC
=====================  =================  =================  =============
BUFx4f LVT             0.70               0.56               168 / 125
BUFx6f LVT             0.62               0.47               142 / 101
BUFx6f SLVT            0.56               0.41               136 / 94
INVx8 LVT, 87 um       0.54               0.41               123
=====================  =================  =================  =============

Inverters are about 15% faster per um, but a line of inverters must have an
even count at every sink, which on a bus with taps takes a second inverter at
each tap, and twice as many cells for the same reach. The buffers at 150 um
stay within 15% of the best line at half the cells. The fill bus takes a
BUFx6f in LVT, and the buses with 75 ps or more of their budget in hand a
BUFx4f in LVT. The scan feedthroughs take a BUFx12f in SLVT, because their
ports leave them the least time: with a BUFx6f their worst figure moved
between 674 and 690 ps of its 680 from one layout to the next. Bank pins
that load a repeater with 8 fF or more get a BUFx12f tap of their own beside
them. Some fill pins carry 24 fF, and the bank limits their slew to about
256 ps: a station that drove two of them took 185 ps as a BUFx6f, and left
them at 330 ps as a BUFx12f.

Stations stand every 150 um along the spine at x = 65.7, 215.7, 365.7, 515.7
and 665.7 um, counted from the die's middle. The station at 365.7 um stands
where the clock entry's wire comes down the middle channel to the trunk's
centre buffer, and in the release 1.3 candidate that wire's slew at the
buffer reached 62.0 ps, over the 60 ps limit. A working run with the
stations half a stage east brought it to 60.0 ps at SS, still at the limit:
the wire was 147 um of M7 with 0.6 fF of its 16.5 fF coupled to neighbours,
so room beside it could not help. Release 1.3 moves the entry buffer halfway
down the channel instead (Clock entry and trunk). A line gets a repeater at every
station that it passes, but none within 10 um of its source, and its
stations reach 20 um past its farthest sinks, so that those too can hang on
a station just past them. A sink left on the station before, up to 150 um
back, reaches about 320 ps of slew at SS, the banks' input limit. A bus with sinks
along its way is a trunk, and each sink hangs on the last station before it,
or on a station up to 20 um past it, which then drives only a short leg. The
fill bus therefore runs from the AXI unit as one trunk through the stations,
and each column's facing pair of fill pins hangs on the station nearest
them. A tap station at each column's fill pins, 184.32 um apart, was tried:
with its repeaters in one strip the detailed router stalled in the pin field,
and with each repeater at its own pins' x the global route overflowed by 866
tracks.

A bank output or an input port drives about 60 um of wire within the slew
limit, so a longer line from one starts with a repeater beside the pin,
gathered in stations 5 um wide along the bank's edge. A station's repeaters
fill the spine's rows around its x, spread evenly over their band: a bus of
the lower banks in the lower half, of the upper banks in the upper half, and
a bus of both rows over the whole height. A bus's wires stay near the rows
of its repeaters, and the fill bus packed into the middle third of the rows
overflowed M6 by 1,848 tracks.

The spine's rows are about a tenth full, and at a placement density of 0.60
the placer packed the merge FIFOs and their neighbours into blocks across the
spine's whole height, where the fill and response buses overflowed the
global route by 1,372 tracks at x = 275 to 350 um. The top is placed at a
density of 0.35.

===================  ======  =====  =====  =====  =====  ========  ====  =====
Stations             65.7    215.7  365.7  515.7  665.7  beside a  taps  All
                                                          source
===================  ======  =====  =====  =====  =====  ========  ====  =====
repeaters            100     897    1,280  989    714    1,037     155   5,172
===================  ======  =====  =====  =====  =====  ========  ====  =====

By class the plan builds 2,221 repeaters on the fill bus (145 of them taps),
1,162 on the responses, 785 on the read requests, 544 on the scan
feedthroughs, 250 on the lookup requests, 193 on the configuration bus and
17 on the credits. The request credits and the resets reach their banks
within 60 um of their sources and need none.

Timing against the budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's side of every bank port, from the layout's own report on the
routed, extracted top (worst of the eight places, SS), against budget
version 2:

====================  =================  =========
Interface             Worst (ps)         Version 2
====================  =================  =========
request (in)          380.6, u_bank3     630
request credit (out)  195.9, u_bank7     440
response (out)        583.4, u_bank7     590
response credit (in)  378.7, u_bank4     610
read request (out)    478.5, u_bank4     580
read credit (in)      406.3, u_bank1     570
fill (in)             561.8, u_bank0     640
configuration (in)    546.4, u_bank7     640
reset (in)            210.1, u_bank3     480
scan in (in)          679.5, u_bank1     690
scan out (out)        667.2, u_bank5     680
====================  =================  =========

These are release 1.4's figures. The responses keep the least margin,
6.6 ps at ``u_bank7``, and the scan inputs 10.5 ps, with no threshold swap
on the scan feedthroughs after routing. Between layouts built with the same settings
these figures moved by up to 20 ps, so the scan ports and the responses stay
the interfaces to watch. The release record (``runs/release_1.4.rst``) gives
the sign-off figures.

Count and what is left to repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's count is its repeaters and the repair that it leaves: in
release 1.2 the nets outside the classes took 2,405 of the repair's buffers
and inverters (1,065 and 1,340), and the classes 10,577. With release 1.3's
4,995 repeaters the plan's count was therefore 7,400, and the ceiling for the
planned repeaters and the setup repair's buffers and inverters together is
that count plus 10%, 8,140. Release 1.4 has 5,172 and 2,846 (1,723 buffers
and 1,123 inverters), 8,018 in all, within it.

The layout's repair keeps everything else: the nets inside each unit, the
first net of every line from its source to the first repeater, the lookup
queues' hop to their bank pins, the merge's and the AXI unit's own way from
their FIFOs and slots to their ports, the scan enable's tree, and hold.

A planned repeater is named ``spine_CLASS_STATION_N`` (the station is ``src``
beside a source and ``tap`` beside heavy pins) and placed FIRM. Every stage sets it and the net that it
drives dont_touch, so that no repair sizes, removes or buffers them, and
gives that net its class's layer range, which the global and detailed
routers follow. ``make clock-report`` counts the planned repeaters apart
from the repair's cells.

Since no repair reaches them, their slew is the plan's own. On the
extracted wires a 150 um fill stage with its legs to the pins reached
324 ps at the next repeater's input, over the cells' limit of 320 ps. After
routing, the stage that repairs setup by threshold swaps also takes every
planned repeater whose wire leaves one of its sinks an edge over 280 ps at
SS, on the flow's own extraction, to SLVT, which keeps its footprint and its
wires. In release 1.4 two fill repeaters, one request repeater and one
response repeater went to SLVT (281.5 to 291.6 ps on the flow's extraction),
and sign-off's electrical check passes with 283.3 ps at worst.


Spare cells and ECOs
--------------------

Both levels carry groups of spare cells, so that a late functional fix can be
made in the metal layers alone, with the base layers of the released layout
unchanged. Such a fix, an ECO, reconnects spares that already stand in the
layout, reroutes only the nets it touches, and is signed off against the
database that it starts from.

Spare group
~~~~~~~~~~~

A group holds the gates that a late fix in this design most often needs: an
inverted or repeated signal, a gated or combined condition, a compare bit, a
pipeline stage or sticky bit, and hold delay on a new short path. The kit has
no two-input multiplexer, so a fix builds one from four spares of a group: an
inverter for the select, both NAND2 gates, and the OAI21 with its two A inputs
joined, which is a third NAND2.

=======  ======================  =====  ===========================================
Kind     Cell                    Count  Serves
=======  ======================  =====  ===========================================
inv      INVx2_ASAP7_75t_R       2      inversion, repowering a long net
buf      BUFx2_ASAP7_75t_R       1      repowering, a split fan-out
nand2    NAND2x1_ASAP7_75t_R     2      gating, AND and OR with an inverter
nor2     NOR2x1_ASAP7_75t_R      2      gating, OR and AND with an inverter
aoi21    AOI21x1_ASAP7_75t_R     1      a select or a qualified set
oai21    OAI21x1_ASAP7_75t_R     1      a select or a qualified clear
xor2     XOR2x1_ASAP7_75t_R      1      a compare bit, XNOR with an inverter
dff      DFFHQNx1_ASAP7_75t_R    1      a pipeline stage or a sticky bit
hold     HB1xp67_ASAP7_75t_R     1      hold delay on a new short path
tie      TIELOx1_ASAP7_75t_R     1      holds every input of the group low
=======  ======================  =====  ===========================================

All are RVT, the threshold flavour that synthesis maps to at both levels. The
flow moves function cells to LVT or SLVT where they need the speed, but a
spare's flavour is in its base layers and cannot change in an ECO. The
x1 and x2 sizes are the smallest that the flow's cell list allows, apart from
the hold cell, which the hold repair uses too. A group is 4.97 um of one row.

How far a spare may be
~~~~~~~~~~~~~~~~~~~~~~

A fix that puts a spare into a path adds the spare's own delay and two legs of
wire: from the function driver to the spare, and from the spare back to the
sinks. The registers here drive like x1 cells (an SDFHx1's QN is about
7.3 kohm at SS), and an x1 spare drives about 6.5 kohm, so on the signal
layers' 0.17 fF/um each leg costs about 1.1 ps per um before its slew grows.
This is what one NAND2x1 spare costs at SS between a register and the gate it
used to drive, with both legs L um long (OpenSTA with the kit's Liberty, the
legs as lumped capacitance, no derate):

========  ==========
L (um)    Added (ps)
========  ==========
1         12
12        51
18        69
24        86
30        104
========  ==========

No reach serves the worst paths with spares alone, since a fix beside its
group already adds 12 ps and the worst setup slack of either level is under
50 ps. The reach is therefore set by the count instead. It is 24 um where a
level's spares and tie cells stay within 2% of its function cells, and
otherwise the shortest reach that keeps them there. The bank takes 24 um and
the top 30 um (Place and count). A one-gate fix at the full reach needs about
90 ps of setup slack at SS in the bank and 110 ps at the top, and the ECO
record gives the share of each level's register endpoints that have it.

Most late fixes land in the control logic of a few units: the walker, the
lookup and the port in the bank, and the front end, the AXI unit and the merge
along the spine at the top. Every register of those units lies within the
level's reach (Manhattan, centre to centre) of a spare of each kind. Elsewhere
the cells are mostly port buffers, feedthroughs and the clock tree's buffers,
where a fix repowers or inverts a signal with the x2 spares (0.55 ps/um)
behind a port buffer of x4 (0.28 ps/um). There every function cell lies within
48 um of a spare of each kind, twice the bank's reach, at about the same wire
cost per um of detour as the registers' 24 um.

Place and count
~~~~~~~~~~~~~~~

The groups stand on two staggered lattices over the level's standard-cell
rows. On a staggered lattice of radius R (rows R apart, points 2R apart in a
row, alternate rows shifted by R) every point lies within R of a lattice
point. A dense lattice keeps its points that have a register of the units above
within R, and a base lattice then adds the points that cover a piece of row
that no group covers yet. Both lattices are drawn 6 um tighter than their reach
(18 and 42 um in the bank, 24 and 42 um at the top), for the width of a group,
the way to the nearest free row segment and the moves of later stages. Each
group goes into the free row segment nearest its point. A register that still
lies more than the reach less 5 um from the middle of its nearest group gets a
group beside it, so that the farthest cell of that group stays within reach
once later stages have moved the register a little. From release 1.3 setup
repair behind the top's clock tree moves no cell: it had moved a merge
register 20.7 um, past the reach of the groups round it.

The count follows from the reaches and the area of rows. These are the counts
from the spare check on each level's final layout:

========================  ======  =====  ======  ====  ======  ==============  ================
Level                     Groups  Dense  Beside  Base  Spares  Function cells  Spares and ties
========================  ======  =====  ======  ====  ======  ==============  ================
ctx_bank, 1.2 and 1.3     39      30     7       2     468     31,689          1.60%
ctx_bank, release 1.4     36      29     4       3     432     30,371          1.54%
thermal_ctx, release 1.2  50      34     0       16    600     33,159          1.96%
thermal_ctx, release 1.4  52      43     0       9     624     29,480          2.29%
========================  ======  =====  ======  ====  ======  ==============  ================

From release 1.3 the top's registers spread over more of the spine at the
lower placement density (Spine wires), which takes more groups, and the
repair's cells fell by about 4,000, so the share rose past 2%. By the rule
above the top's reach would grow until the share is back within 2%. The top
keeps 30 um, and the share is listed as open.

Dense, Beside and Base split the groups by the rule that placed them. Spares
count the twelve gates and flip-flops of a group, and the share counts its tie
cell too. Function cells are every placed standard cell of the level but the
spares, the tap cells and the fillers. The top's spine is sized for its wires
(Floorplan), and the front end, AXI unit and merge registers lie all along it,
so a 24 um reach there would have cost 65 groups, 2.5% of the top's function
cells. Every figure that the README gives for cells counts function cells
only, and gives the spares apart.

Tying and keeping
~~~~~~~~~~~~~~~~~

Every input of a group, the flip-flop's D and clock pins included, is tied to
the group's TIELO, and every output is left open, so a spare holds one state
and draws leakage only. A spare flip-flop on the clock tree would add its clock
pin to a leaf net for nothing. Each pin is 0.47 fF and draws about 0.7 uW at TT
at 1 GHz while its clock runs (its Liberty internal power and its charge). On
a free-running leaf that is paid at idle too, and on a gated leaf at full load,
where 8,162 of the top's 8,512 registers sit. It would also add skew and slew
on leaf nets that run close to their limit. A fix that uses a spare flip-flop
joins its clock pin to a leaf net of the clock gate that drives the registers
it works with, never merely the nearest leaf, and the ECO's sign-off checks
that net's slew and, at a port register, the flip-flop's arrival against the
port window.

A spare is named ``spare_G_KIND_N`` (``spare_G_tie`` for the tie cell), and
its tie net ``spare_G_low``, so that any query finds them by ``spare_*``. The
groups go in at the placement stage, on the function cells' final global
places, and are FIXED. Detailed placement then legalizes the function cells
around them, and no later stage moves them. Each stage marks the spares and
their tie nets dont_touch, because the mark does not survive a DEF. Repair,
resizing and buffering then neither use nor remove a spare, and never buffer a
tie net. The mark also stops any connection to a spare, so an ECO clears it
on the spares it uses and on their tie net, and on nothing else.

How the checks treat them
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ==========================================================
Check               Spares
==================  ==========================================================
equivalence         outside every cone, since their outputs are open, so the
                    flow's and sign-off's comparisons need no entry
timing              a spare flip-flop's clock pin is tied, so it is an
                    unclocked register with no path to or from it; the flow
                    runs its check for untimed paths before the spares go in,
                    and sign-off's constrained and clocks checks take them
                    without an entry
structure           no net is driven by a spare, and each tie net drives only
                    its group's inputs, so sign-off's structure check needs no
                    entry
scan                not scan flip-flops and not stitched; both chain checks
                    trace the scan flip-flops and print how many spare
                    flip-flops they leave out
four-state reset    not in the RTL, so not in the run
gate simulation     their outputs drive nothing, so their unknown state is
                    never seen
LVS, DRC            cells like any other
power               leakage only, counted with the level's cells
cell counts         given apart from the function cells
spare check         count by kind, whole groups, FIXED, tied, none joined to
                    the design, and the two reaches, on each level's final
                    layout
==================  ==========================================================

ECO procedure
~~~~~~~~~~~~~

An ECO starts from a release's routed database as make rebuilds it from the
release's commit, and it leaves the frozen design's RTL and scripts as they are.
The change to the RTL and the bench is a patch in ``eco/`` at the ECO's
commit, which make applies to a copy in the build folder, and the patched
bench must pass there (release 1.2.1 at 8a6c1e6). The RTL takes the change
for the next release laid out anew. The
release record gives the md5 of each level's final DEF, so that a rebuild that
differs from the released layout is seen before an ECO starts from it.

The ECO script finds the registers and nets of the change and the nearest free
spares of each kind by query, clears the dont_touch mark on those spares and
their tie net, connects them, routes the touched nets again (an incremental
global route, then the detailed route), and writes the final database, GDS
and views. No cell is added, removed, resized or moved, and setup and hold on
every new path are met with spares alone. The ECO's sign-off configuration has
the locked limits, a frozen table whose start is the release's final database
and which keeps the ports, placement, base layers, clock tree, pins, pin order
and outline, and its own targets: no cell added, removed, resized or moved,
and a ceiling on rerouted nets.

A fix touches the nets on the pins of the spares it uses (each input and the
output), the nets that lose a sink to it, the clock leaf that a spare
flip-flop joins, and the tie nets of its groups, each counted once. The router
may also take up and lay again a neighbour of those nets to clear its own rule
checks, so the ceiling is twice the touched nets.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 took an AXI read beat with RRESP = EXOKAY as an error (Thermal-CTX
interface, Encodings) by an ECO from one spare group of the top, in front of
the AXI unit's error register. The RTL now holds the change. The AXI unit
registers ``m_axi_rresp[1] | m_axi_rresp[0]`` once for all eight banks as
``fill_resp``, the banks' one-bit error flag. Releases 1.2 and 1.2.1 build
from commit 8a6c1e6, where the ECO's scripts run.

Budgets
-------

One constraint set serves all eight bank instances. We budget the bank's ports,
close the bank, revise the budget once from the worst flat slack of each port
over the eight placements, and close again, with no per-instance variant.

======================  ===========================================  ================================
Budget                  First value                                  How it is held
======================  ===========================================  ================================
bank input ports        600 ps outside the bank, 370 ps inside       bank SDC, revised once (below)
bank output ports       600 ps outside the bank, 370 ps inside       bank SDC, revised once (below)
top ``lk_*`` ports      400 ps in and out                            locked limits
top ``m_axi_*`` ports   550 ps in and out                            locked limits
uncertainty             30 ps setup, 8 ps hold, both modes           locked limits
derate                  5% on cells and nets, 10% on the             sign-off
                        typical-only SRAM views
bank insertion delay    200 ps at SS                                 bank clock tree
port register skew      within 30 ps of the mean arrival             both clock trees
cells                   26,000 a bank, 16,000 at the top             first synthesis, then ``WALKS``
IR drop                 1.0% bank, 2.0% top                          locked limits, summed by a script
SLVT                    at most 25% of cells at each level           own script
idle power              at most 15% of full-load standard-cell       own script on the workload's
                        power                                        idle and busy windows
scan chains             at most 500 flops                            own script
======================  ===========================================  ================================

The inside figure of a bank port is what remains of the 1,000 ps cycle after
the outside budget and 30 ps of uncertainty. The fill bus and the lookup buses
reach the banks at very different distances along the spine, up to about
600 um, and mirroring changes them again, so the revision takes the worst
instance of each port.

Bank port budget, version 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first budget gave every bank port 600 ps outside the bank and a hold-side
delay of 0. The top was then routed on the bank closed to it, and its own
report of every bank pin (``make top-routed-report``, kept as
``runs/top_bank_ports_1.txt`` and ``runs/top_bank_port_holds_1.txt``) gives
the time that the top's side of each path takes, over all eight instances,
both rows and both mirror orientations. The flat slack at every port against
the first budget is in ``runs/flat_port_slack_1.csv``.

The revised -max of an interface is its worst top-side time plus a margin,
rounded up to 10 ps. The margin covers the top's change when it is placed
again on the revised bank, and the flat run on the revised layouts checks it.
It is 30 ps for the buses, whose worst bit over eight banks moves little. The
credits and the reset get 120 ps, because each leaves one register that can
land anywhere along its stretch of the spine. The read credit's worst time
moved by 106 ps between the top's third routed run and the run that set this
budget (run record "thermal_ctx, clock tree, routing and sign-off", section
Bank ports), and the bank has room to spare on
these ports. The bank keeps what is left of the cycle after the budget and
30 ps of setup uncertainty.

====================  ===================  =========  =========  ======  =============
Interface             Worst top side (SS)  Version 1  Version 2  Margin  Bank side left
====================  ===================  =========  =========  ======  =============
request (in)          598.3 ``u_bank3``    600        630        31.7    340
request credit (out)  310.3 ``u_bank3``    600        440        129.7   530
response (out)        559.8 ``u_bank0``    600        590        30.2    380
response credit (in)  485.4 ``u_bank3``    600        610        124.6   360
read request (out)    546.6 ``u_bank4``    600        580        33.4    390
read credit (in)      443.8 ``u_bank0``    600        570        126.2   400
fill (in)             608.1 ``u_bank0``    600        640        31.9    330
configuration (in)    604.6 ``u_bank7``    600        640        35.4    330
reset (in)            359.0 ``u_bank7``    600        480        121.0   490
scan in (in)          677.9 ``u_bank1``    600        690        12.1    280
scan out (out)        648.5 ``u_bank5``    600        680        31.5    290
====================  ===================  =========  =========  ======  =============

Times are in ps from the mean clock arrival at the top's registers. The fill
bus, the request bus and the configuration bus reach the far banks of the
spine late, so they get more than 600 ps. The request credit and the reset
give 120 to 160 ps back to the bank even with their wider margin, and the
response credit takes 10 ps more. ``bank_id`` is tied in the top and goes
with the configuration bus.

The scan ports carry no data in functional mode, since ``scan_en`` is held
low, but the timer still checks them at the 1 ns clock. They get the top's
time like any other port, so that neither level needs an exception on them.
The top's side is the longest of all, because each chain's ends run to the
die's edge. The scan inputs also arrive earliest at the fast corner, so the
bank must fit hold buffers and the scan flop's setup into what is left. With
the full margins on both sides the bank missed setup there by 0.5 ps, so the
scan inputs keep 12 ps on the setup side and 3 ps on the hold side. In shift
mode, where the scan paths do carry data, their setup has 2 ns more. Shift
mode adds 2,000 ps to every -max, as before.

Hold-side delays were 0 in the first budget. The routed top shows that 0 is
not the truth at any interface. At the inputs the data leaves a top register
and arrives 20 to 55 ps after the mean at the fast corner, except the scan
inputs, which arrive up to 6.8 ps before it. At the outputs the top's
capturing registers need the data held up to 17 ps after the mean. The
revised -min is the earliest top-side time less 10 ps (3 ps at the scan
inputs), rounded down to 10 ps. An output's figure is the -min that gives the bank's own hold check
the flat path's slack, and it leaves out the 8 ps of hold uncertainty, so it
is 8 ps stricter than the flat path.

====================  ===================  =========  =========
Interface             Earliest (FF)        Version 1  Version 2
====================  ===================  =========  =========
request (in)          24.3 ``u_bank6``     0          10
request credit (out)  -5.4 ``u_bank5``     0          -20
response (out)        -14.3 ``u_bank5``    0          -30
response credit (in)  37.8 ``u_bank1``     0          20
read request (out)    -17.0 ``u_bank2``    0          -30
read credit (in)      35.5 ``u_bank6``     0          20
fill (in)             22.8 ``u_bank7``     0          10
configuration (in)    54.3 ``u_bank1``     0          40
reset (in)            26.7 ``u_bank5``     0          10
scan in (in)          -6.8 ``u_bank3``     0          -10
scan out (out)        2.6 ``u_bank3``      0          -10
====================  ===================  =========  =========

Both versions stay in ``constraints/ctx_bank/`` as ``budget_1.tcl`` and
``budget_2.tcl``. The make variable ``BANK_BUDGET`` picks one, 2 unless
given, and sign-off's port entries follow version 2.


Walks per bank
--------------

``WALKS`` moves the bank's size more than anything else. The plan had 16, and 8
to 24 are accepted. It was set from the first synthesis of the bank to the
value that comes nearest 26,000 cells. The walk number field of the read ID
has 5 bits, so 32 would fit.

=======  ========  =====  ==========  ==============  ===================
WALKS    Cells     Flops  Area (um2)  Chains a bank   Misses per round trip
=======  ========  =====  ==========  ==============  ===================
12       22,920    5,607  9,235       13              96
14       25,546    6,119  9,607       14              112
16       28,631    6,631  9,952       15              128
20       32,915    7,655  10,630      18              160
=======  ========  =====  ==========  ==============  ===================

The area includes the five SRAMs (5,848 um2). Each walk costs about 256 flops
and 800 to 1,700 cells. ``WALKS`` = 14 is 454 cells under 26,000, so it is the
parameter's default. The goal for misses per round trip scales with ``WALKS``
(at least 0.9 x 8 x 14 = 100.8), so the smaller bank does not ease it, while
the bank's area and its scan chains follow the flop count.

