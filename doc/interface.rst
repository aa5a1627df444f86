Thermal-CTX interface
=====================

Thermal-CTX turns a 28-bit context key into a 52-bit host page frame. The
packet pipeline sends it lookups and configuration packets on the lookup port
(``lk_``, west edge) and takes one response for each packet. When a bucket is
not cached, the block reads it from the host's hash table over a 512-bit AXI4
read master (``m_axi_``, east edge). This document describes what can be seen
at those ports and in the configuration registers, and it is the reference for
the testbench. How the block does it is in the Thermal-CTX specification.

The key is one 28-bit value to the block. The split into context ID and type
belongs to the host and is not seen here.


Ports
-----

There is one clock, ``clk``, at 1.0 GHz in functional mode and 100 MHz during
scan shift. Its pin is on the north edge at the middle of the die, on M7
(x = 365.7 um). Every input is sampled and every output changes at its rising
edge. Every output except ``scan_out`` is driven straight from a register.

=================  ====  =====  ===================================================
Port               Dir   Width  Description
=================  ====  =====  ===================================================
clk                in    1      core clock
rst_n              in    1      reset, active low, synchronous to ``clk``
scan_en            in    1      scan shift enable, held 0 in functional mode
scan_in            in    131    scan chain inputs
scan_out           out   131    scan chain outputs
lk_req_valid       in    1      a packet is offered
lk_req_ready       out   1      the block can take a packet
lk_req_op          in    4      opcode
lk_req_key         in    28     key, or the value of a configuration write
lk_req_tag         in    10     returned unchanged with the response
lk_rsp_valid       out   1      a response is offered
lk_rsp_ready       in    1      the host can take a response
lk_rsp_tag         out   10     tag of the packet answered
lk_rsp_status      out   3      status
lk_rsp_frame       out   52     page frame on HIT, 0 otherwise
lk_rsp_flags       out   8      slot flags on HIT, 0 otherwise
m_axi_arvalid      out   1      read address valid
m_axi_arready      in    1      read address ready
m_axi_araddr       out   48     bucket address, bits 5:0 always 0
m_axi_arid         out   8      read ID, {bank[2:0], walk[4:0]}
m_axi_rvalid       in    1      read data valid
m_axi_rready       out   1      read data ready, 1 whenever the block is out of reset
m_axi_rdata        in    512    one bucket
m_axi_rid          in    8      ID of the read answered
m_axi_rresp        in    2      read response
m_axi_rlast        in    1      ignored, every beat is the last of its burst
=================  ====  =====  ===================================================

The read master has no ARLEN, ARSIZE or ARBURST. The target must take the AXI4
defaults, which give one beat of the full 64-byte width. Other AR signals of
AXI4 (ARLOCK, ARCACHE, ARPROT, ARQOS) are absent and take their defaults too.

Scan ports ``scan_in[18:0]`` and ``scan_out[18:0]`` serve the top's own chains,
and bits ``[19+14*k +: 14]`` serve the 14 chains of bank ``k``. In functional
mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.


Handshakes
----------

A transfer takes place at a rising edge at which both valid and ready of the
channel are 1.

Request channel. ``lk_req_ready`` never depends on ``lk_req_valid`` in the
same cycle. The block looks at ``lk_req_op``, ``lk_req_key`` and
``lk_req_tag`` only at a transfer, so the host may change or withdraw a packet
that has not been taken. One packet can be taken in every cycle.

Response channel. Once ``lk_rsp_valid`` is 1, it stays 1 and the response
fields stay unchanged until the transfer, except in reset. The host may hold
``lk_rsp_ready`` low for any time. The block then stops taking packets after a
while (see Flow control), so the host must never wait for ``lk_req_ready``
before it raises ``lk_rsp_ready``, to avoid a deadlock.

Read address channel. This follows AXI4. Once ``m_axi_arvalid`` is 1, it and
the address and ID stay unchanged until the transfer, except in reset.

Read data channel. ``m_axi_rready`` is 1 in every cycle out of reset, so a
beat is never refused. Each read gets exactly one beat with the ID of its AR
transfer. Beats may come back in any order. The block never has two reads
outstanding with one ID, so the ID alone names the read. A beat whose ID has no
read outstanding breaks the protocol, and the block's response to it is not
defined.


Encodings
---------

=====  ===================  ===========================================================
Code   ``lk_req_op``        Action
=====  ===================  ===========================================================
0      LOOKUP               translate ``lk_req_key``
1      SET_BASE_LO          table base bits 33:6 = key[27:0]
2      SET_BASE_HI          table base bits 47:34 = key[13:0], key[27:14] ignored
3      SET_SIZE             table size = key[4:0], as log2 of the bucket count
4      SET_SEED             hash seed = key[27:0]
5      SET_CHAIN_LIMIT      chain limit = key[2:0]
6      INVALIDATE_KEY       drop the cached copy of the key's primary bucket
7      INVALIDATE_ALL       drop every cached bucket
8      FENCE                answer once every earlier packet has been answered
9-15   (none)               answered BAD_OP
=====  ===================  ===========================================================

=====  ===================  ===========================================================
Code   ``lk_rsp_status``    Meaning
=====  ===================  ===========================================================
0      HIT                  the key was found, frame and flags are the slot's
1      NOT_FOUND            the chain ended with a null link and no slot matched
2      CHAIN_LIMIT          no slot matched and the chain went on past the chain limit
3      BUS_ERROR            a read of this key's walk came back with an error
4      DONE                 a configuration packet, invalidation or FENCE took effect
5      BAD_OP               unknown opcode or a configuration value out of range
6, 7   (never sent)
=====  ===================  ===========================================================

=====  ==========  ===========  ===========================
RRESP  Name        Release 1.2  Release 1.2.1 and later
=====  ==========  ===========  ===========================
0      OKAY        success      success
1      EXOKAY      success      error
2      SLVERR      error        error
3      DECERR      error        error
=====  ==========  ===========  ===========================

Release 1.2.1 takes EXOKAY as an error, like SLVERR and DECERR, and so do
the releases after it, whose RTL holds the change. The block
issues only normal reads, and AXI4 allows EXOKAY only as the answer to an
exclusive access, so such a beat comes from a faulty subordinate and its data
cannot be trusted. The walk that gets it ends, every lookup of the walk's own
key is answered BUS_ERROR, and nothing is cached from the beat. Lookups of
other keys that waited on the walk replay as usual. After a failed primary
read they miss and read the bucket again themselves. Release 1.2 takes EXOKAY
as success and uses the beat like an OKAY one. In both releases a beat that a
walk discards after an INVALIDATE_KEY is dropped whatever its RRESP.

The read ID is ``{bank[2:0], walk[4:0]}``, where ``bank`` is the bank that
issued the read and ``walk`` one of its ``WALKS`` walk entries (14). Walk
numbers from ``WALKS`` to 31 are never used. Apart from this,
the testbench should treat the ID as an opaque value.


Configuration registers
-----------------------

The registers are written only by configuration packets on the lookup port
and cannot be read back.

==============  ==========  =======  =========  ====================================
Register        Width       Reset    Range      Written by
==============  ==========  =======  =========  ====================================
table base      42 (47:6)   0        any        SET_BASE_LO (bits 33:6), SET_BASE_HI (bits 47:34)
size            5           3        3 to 24    SET_SIZE
seed            28          0        any        SET_SEED
chain limit     3           4        0 to 4     SET_CHAIN_LIMIT
==============  ==========  =======  =========  ====================================

Every configuration write, INVALIDATE_ALL and FENCE drains the block first.
``lk_req_ready`` falls, the block waits until the response of every earlier
packet has left on ``lk_rsp``, then it acts and answers DONE with the packet's
tag. After that it takes packets again. ``lk_req_ready`` is 0 from the edge
that takes the drain packet until its DONE has been made, so no packet follows
it in.

A SET_SIZE whose key[4:0] is outside 3 to 24, or a SET_CHAIN_LIMIT whose
key[2:0] is above 4, drains in the same way, changes nothing, clears nothing
and is answered BAD_OP. Opcodes 9 to 15 are answered BAD_OP without a drain
and change nothing. Key bits that an opcode does not name are ignored, so
INVALIDATE_ALL and FENCE ignore the whole key.

A write of the base, the size or the seed, even with the value already held,
drops every cached bucket, because the map from key to bucket changes.
SET_CHAIN_LIMIT and FENCE drop nothing.


Hash and bucket address
-----------------------

The bucket of a key is found from the seed and the size as follows. All
arithmetic is on unsigned values, and ``rotl28(x, n)`` rotates a 28-bit value
left by ``n`` bits.

::

    m       = (key + seed) mod 2^28
    h       = m ^ rotl28(m, 5) ^ rotl28(m, 13)
    b       = h mod 2^size
    bank    = b[2:0]
    set     = b[10:3]
    btag    = b[23:11]
    araddr  = ((base + b) mod 2^42) * 64

``base`` is the table base as bits 47:6 of an address. ``b`` is the key's
primary bucket. Bits of ``b`` at or above ``size`` are 0, so with the reset
size of 3 every key maps to set 0 and bucket tag 0 of its bank. The map from
key to ``h`` is one to one for a fixed seed. The Thermal-CTX specification
works one key through these steps.


Buckets in host memory
----------------------

A bucket is 64 bytes at a 64-byte aligned address and comes back as one beat.
Byte ``j`` of the bucket is ``m_axi_rdata[8*j+7 : 8*j]`` (little-endian).
The bucket holds four slots of 112 bits at byte offsets 0, 14, 28 and 42, and
a 64-bit link word at byte offset 56.

==============  ==============  ====================================================
Slot bits       Field           Use
==============  ==============  ====================================================
27:0            key             compared with the lookup key
35:28           flags           returned on HIT
87:36           frame           returned on HIT
88              valid           the slot holds an entry
111:89          reserved        ignored
==============  ==============  ====================================================

Slot ``i`` is beat bits ``[112*i+111 : 112*i]``, so the key of slot 2 is beat
bits 251:224 and its valid bit is beat bit 312.

==============  ==============  ====================================================
Link bits       Beat bits       Field
==============  ==============  ====================================================
0               448             link valid
5:1             453:449         ignored
47:6            495:454         next bucket address, bits 47:6
63:48           511:496         ignored
==============  ==============  ====================================================

A slot matches key K when its valid bit is 1 and its key field equals K. If
several slots match, the lowest slot number wins. A slot whose valid bit is 0
never matches, whatever its key field holds, so key 0 is an ordinary key.
The next bucket of a chain may be anywhere in memory, inside or outside the
table.


Lookups
-------

A LOOKUP reads the chain that starts at its primary bucket. The block looks
for the key in the primary bucket first, then follows valid links, one bucket
at a time. The answer is the first of these that applies, bucket by bucket:

1. A slot matches. The response is HIT with the slot's frame and flags.
2. No slot matches and the link is not valid. The response is NOT_FOUND.
3. No slot matches, the link is valid and the block has already read
   ``chain limit`` buckets after the primary one. The response is
   CHAIN_LIMIT.
4. Otherwise the block reads the bucket that the link names.

A lookup therefore reads at most ``1 + chain limit`` buckets. With a chain
limit of 0, a primary bucket with a valid link and no match answers
CHAIN_LIMIT and no overflow bucket is read. With a chain limit of 4, a key in
the fifth bucket of a chain (the fourth overflow bucket) is found, and a key
further on gets CHAIN_LIMIT. A link that points back into its own chain is
followed like any other, so a bucket that links to itself is read
``1 + chain limit`` times and the lookup ends with CHAIN_LIMIT.

If a read of the lookup's chain comes back with an error (see the RRESP
table under Encodings), the lookup is answered BUS_ERROR and the beat's data
is ignored.

The block caches primary buckets and never overflow buckets. A lookup whose
primary bucket is cached is answered without a read. The answer is the same as
from memory as long as the host follows the rules under Invalidation. A
cached bucket is one that the block read earlier, and which no invalidation,
base, size or seed write, or reset has dropped since.


Responses
---------

Every packet taken gets exactly one response, which carries the packet's tag.
The only exceptions are the packets that a reset discards (see Reset).
Responses may leave in any order, so the host matches them by tag.
``lk_rsp_frame`` and ``lk_rsp_flags`` are 0 unless the status is HIT.

============================  ================================================
Packet                        Possible status
============================  ================================================
LOOKUP                        HIT, NOT_FOUND, CHAIN_LIMIT, BUS_ERROR
INVALIDATE_KEY                DONE
configuration write           DONE, or BAD_OP for a value out of range
INVALIDATE_ALL, FENCE         DONE
opcode 9 to 15                BAD_OP
============================  ================================================

A LOOKUP that hits a cached bucket, with no other traffic, is answered with a
latency of 9 cycles. A request taken at edge 1 (the edge that accepts it,
loading the input register) has its response valid on ``lk_rsp`` after edge 9,
so the hit latency is 9 cycles counted from the cycle in which the request is
presented to the cycle in which the response is presented (edges 1 to 9
inclusive). The specification's limit is 12 cycles. An INVALIDATE_KEY is
answered with the same latency.

When every lookup hits, the block takes one packet in every cycle, for keys
spread over all banks and for one key repeated. When every lookup misses, with
a host round trip of R cycles from the AR transfer to its beat, the block
completes up to ``8 * WALKS`` misses every R cycles (112 with 14 walks a
bank). The specification's goal is at least 90% of that figure.


Invalidation
------------

INVALIDATE_KEY acts on the primary bucket of its key, not on the key alone.
It drops the cached copy of that bucket and makes every lookup of that bucket
still in progress read the chain again from its primary bucket. It goes in
order with the other packets of its bank, so the port is not drained.

To change a bucket in host memory, the host writes the memory, then sends
INVALIDATE_KEY with any key whose primary bucket is the head of the chain.
The block then guarantees the following for every LOOKUP of that primary
bucket:

* A LOOKUP taken after the INVALIDATE_KEY is answered from a fresh walk of
  the chain. Its primary bucket is read after the INVALIDATE_KEY was taken,
  and every further bucket is read from a link found in that same walk.
* Every response that leaves after the INVALIDATE_KEY's DONE is answered in
  the same way, even for a LOOKUP taken before it.
* A response that leaves before the DONE may carry the old or the new
  contents.

If the host changes no bucket of the new chain after sending the
INVALIDATE_KEY, every such response therefore equals a walk of the chain as
memory stood when the INVALIDATE_KEY was taken. Buckets that the new chain no
longer reaches may be freed and reused as soon as the DONE arrives.

An overflow bucket shared by several chains must be invalidated through the
primary bucket of every chain that reaches it. INVALIDATE_KEY of a key whose
set happens to cache another bucket drops that bucket too. The host sees only
an extra read later.

INVALIDATE_ALL drains the block and then drops every cached bucket of every
bank. Because no lookup is in progress after a drain, every lookup taken after
its DONE reads memory afresh. The same holds after a write of the base, size
or seed.


Flow control
------------

``lk_req_ready`` is a register and does not depend on the bank of the packet
at the port. The block hashes a packet in two stages before it knows the bank.
If the packet at the head of the hash stages is for a bank whose request queue
is full, the whole port stops, and packets for every other bank wait behind it
(a head-of-line stall). Packets already in the hash stages and the one taken
in the cycle when ready falls are kept. None is lost or answered twice.

A bank stops taking requests from its queue in three cases. The first is when
its queued misses, its lookups of other keys waiting for a bucket being
fetched (see Misses of another key in the same bucket) and the requests in its
pipeline together reach the 8 entries of its miss queue. The waiting lookups
count because each keeps a miss queue entry in reserve for its second look.
The second is when its response path is full. The response path fills when
the host holds ``lk_rsp_ready`` low or when other banks' responses take the
output. The third is when the answer of a read (a walk outcome) has waited
while 8 newer requests of its bank were taken. The bank then takes no request
until an answer has entered its response path, which it does as soon as the
path has room, and the count starts again. Answers enter one at a time, each
lookup that waited on a read with its own, in turn among the reads. So an
answer that a read has found is overtaken by at most 8 newer requests of its
bank for each answer that enters ahead of it and for itself, and it leaves the
block a bounded time after its beat, as long as the host keeps taking
responses.
Misses that cannot join a read already in progress or start their own wait in
the bank's miss queue, so hits of that bank keep flowing until the miss queue
fills.

For example, a new hot key that is not cached and is taken once every few
cycles is held as one read with up to four lookups of the same key waiting on
it. The next lookups of that key wait in the miss queue (8 entries). When that
is full, the bank stops, and after its queue fills the port stops too, until
the read returns about one host round trip later. The queued lookups are then
answered from the cached bucket. The testbench must treat such a stall as
normal and check only that every packet is answered correctly.

Drains also hold ``lk_req_ready`` low, from the configuration packet, FENCE or
INVALIDATE_ALL until its DONE has been made. Responses of packets taken after
a drain may leave before or after the drain's DONE.

Every packet is answered as long as the host keeps taking responses and the
AXI target sooner or later takes every AR transfer and answers every read.


Requests that meet
------------------

The cases below are those where two packets, or a packet and a read, meet on
one bucket, one set or one resource. Where the order is free, the testbench
must accept either outcome.

Packets for different banks. Their responses have no order among them,
whatever the order in which the packets were taken.

Lookup, fill and invalidation of one bucket in neighbouring cycles. A LOOKUP
taken just before an INVALIDATE_KEY of its bucket may be answered from the old
or the new contents, and if it was answered from the old, its response leaves
before the DONE. A LOOKUP taken in the cycle after an INVALIDATE_KEY always
misses the cache, so it reads memory or waits on a read issued after the
invalidation. A beat of a read issued before the INVALIDATE_KEY is used only
for responses that leave before the DONE, however close to the invalidation
it arrives. A lookup that meets a beat being stored for its bucket gets the
same answer whether it waits on the read or hits the newly cached copy.

Here are three examples. First, a read has found K with frame F1, but the HIT
waits inside the bank because its response path is full. The host changes the
entry to F2 and sends INVALIDATE_KEY(K). If the INVALIDATE_KEY reaches the
bank's compare stage while the HIT still waits, the HIT is thrown away and the
chain is read again, so the response leaves after the DONE and carries F2.
Once 8 newer requests of the bank have passed the waiting HIT, the bank holds
the INVALIDATE_KEY back until an answer has entered the response path. If the
HIT is the only answer waiting, it leaves before the DONE with F1, and
otherwise either outcome may be seen (see Flow control). A LOOKUP of K
taken after the DONE gets F2 and never a thrown-away HIT.
Second, a lookup of K waits in the miss queue after a cached bucket showed a
valid link. If INVALIDATE_KEY(K) comes before it leaves the queue, it starts
again from the primary bucket and never follows the link it saw before.
Third, bucket b links to A, which holds K with frame F1, and a lookup of K is
reading A. The host relinks b to a copy A2, sends INVALIDATE_KEY(K) and frees
A when the DONE arrives. The lookup reads b again and then A2, and never A.

Misses of one key. Lookups of one key that miss while a read of its chain is
in progress wait on that read and are answered from it. With no other traffic,
a lookup taken at least 3 cycles before the read's beat waits on that read.
One taken later, or held in the block behind other packets, may read an
overflow bucket of the chain again. With a read of the
primary bucket in progress, a second lookup of the key issues no read of its
own. The same holds for a key found in an overflow bucket, where repeated
lookups share one read of each bucket of the chain. Up to four lookups can
wait on one read besides the first. A further lookup of that key waits in the
miss queue and is answered later, either from the cached bucket or from
another read of the chain, so the host may see the chain read twice. Once
every lookup waiting on a read has been answered, a later lookup of the key
that misses no longer uses that read's result and reads the chain again.

Misses of another key in the same bucket. A lookup of another key that misses
on a bucket being fetched waits until the bucket is cached, then looks again.
It then hits, gets NOT_FOUND or CHAIN_LIMIT from the cached bucket, or reads
the overflow chain. Up to two such lookups wait on one read, and the next ones
wait in the miss queue. Each waiting lookup counts against the miss queue, as
stated under Flow control. Lookups of any key never receive BUS_ERROR from
another key's read. If the read fails, or the set's cached copy is dropped by
an INVALIDATE_KEY of another bucket of the set before a waiting lookup looks
again, that lookup misses again and reads its bucket itself without caching it,
so the host may see the bucket read twice. Every such lookup is still answered.

Misses of another bucket in the same set. A bank caches one bucket per set,
and only one read at a time may fill a set. A lookup of a second bucket of a
set that is being filled reads its own chain but does not cache it, so the
second bucket stays uncached until the set is free. For example, with keys A,
B and C in three buckets of one set, a miss of A fills the set, while B and C
each read their own primary bucket without caching it. All three are answered.
Until the set is free, a later miss in B's or C's bucket reads memory again
unless it can wait on a read of its own key.

FENCE and configuration writes under traffic. Every packet taken before a
drain is answered under the old configuration and before the drain's DONE.
Every packet taken after it uses the new configuration, and its response may
leave before or after the DONE. A SET_CHAIN_LIMIT therefore never changes the
limit of a lookup in progress.

Chain limits 0 and 4 and a link that loops back. These are given under
Lookups. The limit in force when a lookup is taken applies to all of it.

One tag used twice. The block does not look at tags. Two packets with one tag
are both answered, each once, and the order of the two responses is free.

Read errors. An error on any read of a lookup's chain answers that lookup and
every other lookup of the same key waiting on the read with BUS_ERROR. Nothing
is cached from that beat. Lookups of other keys that were waiting on the same
bucket look again, which issues a new read. A beat that the block throws away
after an invalidation is not checked for an error.

An empty slot and key 0. A slot with valid bit 0 and key field 0 does not
match a lookup of key 0. The lookup goes on to the next slot and the link.

INVALIDATE_ALL to idle banks. Banks with no traffic drop their cached buckets
too, so a lookup taken after the DONE into a bank that was idle misses and
reads memory.

Packets at and after reset. These are given under Reset.


Reset
-----

There is one clock domain, and ``rst_n`` resets the whole block. It is
synchronous and must be held low for at least 16 consecutive rising edges of
``clk``, with the clock running. The AXI target must be reset with the block,
so that no beat of a read issued before the reset arrives after it.

Let edge E be the first edge that samples ``rst_n`` low.

* After E, every output is 0, so ``lk_req_ready``, ``lk_rsp_valid``,
  ``m_axi_arvalid`` and ``m_axi_rready`` are low and no port takes or offers
  a transfer while the block is in reset.
* A packet taken at E is dropped without a response, and so is every earlier
  packet that has not yet been answered.
* A response transfer at E has taken place. An AR transfer at E has taken
  place too, but its read is abandoned, and a beat taken at E is discarded.
* All inputs other than ``clk`` and ``rst_n`` are ignored in reset.

Reset sets the configuration registers to their reset values, drops every
cached bucket and ends every read and every pending lookup. SRAM contents are
not cleared but can never be used, because no bucket is cached.

Let edge F be the first edge that samples ``rst_n`` high. ``m_axi_rready`` is
1 after F. ``lk_req_ready`` rises at most 8 cycles after F. A packet offered
in the first cycle after F waits for ``lk_req_ready`` and is then handled as
any other, under the reset configuration and with nothing cached. For example,
a LOOKUP of key 0 with seed 0 and size 3 has ``h = 0``, so it goes to bank 0,
misses and reads the bucket at address 0 with an ID whose bank field is 0.
