.. ===========================================================================
.. interface.rst -- ports, formats and ordering rules of polypore-ECMP
.. ===========================================================================

==============================
polypore-ECMP interface
==============================

1 Conventions
=============

Time is counted in rising edges of ``core_clk``. A signal is *sampled* at an
edge when a register captures it there, and a register *drives* a value in the
cycle that follows the edge at which it was loaded. "Edge 0" of a request is
the edge at which the request input registers sample it. All buses are packed
with lane 0 in the least significant slice, so lane ``k`` of ``req_key`` is
``req_key[320*k+319 : 320*k]``.

Every output port of every level is driven straight from a register, except
``link_ready`` of the top (section 2.4). Every input port of a partition is
sampled by a register before any logic.

2 Top-level ports (ecmp_top)
============================

The following table lists the ports of ``ecmp_top``.

=====================  =====  ======  ==========  ======================================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  ======================================
``core_clk``           in     1       --          lookup clock, 1.0 GHz
``core_rst_n``         in     1       async       core domain reset, active low
``ring_clk``           in     1       --          ring clock, 250 MHz
``ring_rst_n``         in     1       async       ring domain reset, active low
``req_valid``          in     4       core_clk    request valid, one bit a lane
``req_group``          in     44      core_clk    11-bit group ID a lane
``req_profile``        in     16      core_clk    4-bit hash profile a lane
``req_key``            in     1280    core_clk    320-bit flow key a lane
``req_hold``           out    1       core_clk    the next cycle is the update slot
``res_valid``          out    4       core_clk    result valid a lane
``res_next_hop``       out    56      core_clk    14-bit next hop a lane
``res_hash``           out    64      core_clk    16-bit flow hash (CRC-16) a lane
``res_status``         out    12      core_clk    3-bit status a lane
``link_valid``         in     1       core_clk    link event valid
``link_up``            in     1       core_clk    1 up, 0 down
``link_next_hop``      in     14      core_clk    next hop whose link changed
``link_ready``         out    1       core_clk    link event accepted when valid
``ring_in_data``       in     16      ring_clk    ring word from the previous node
``ring_in_frame``      in     1       ring_clk    first word of a ring slot
``ring_out_data``      out    16      ring_clk    ring word to the next node
``ring_out_frame``     out    1       ring_clk    first word of a ring slot
``scan_en``            in     1       --          scan shift enable
``test_mode``          in     1       --          test mode, clock gates open
``scan_in``            in     8       shift       scan chain inputs
``scan_out``           out    8       shift       scan chain outputs
=====================  =====  ======  ==========  ======================================

2.1 Request
-----------

A request of lane ``k`` is taken at every edge at which ``req_valid[k]`` is 1.
There is no back-pressure. Lanes are independent and several lanes may carry
the same group, key or profile in one cycle. Each gets its own result, and the
order between lanes is not a concern because each lane returns results in
request order at a fixed latency.

The flow key is laid out as follows.

============  =========  ==========
Field         Bits       Mask bit
============  =========  ==========
src address   319:192    0
dst address   191:64     1
src port      63:48      2
dst port      47:32      3
protocol      31:24      4
tenant        23:0       5
============  =========  ==========

``req_profile`` selects one entry of the hash-profile table. An index of
``PROFILES`` or more selects entry 0.

2.2 Update slot and ``req_hold``
--------------------------------

A 4-bit slot counter starts when the core domain leaves reset and wraps every
16 cycles. ``req_hold`` is 1 in exactly one cycle of every 16. The cycle after
it is the *update slot*: a request presented in that cycle (sampled at the
following edge) is not looked up and is answered with status DROPPED at the
normal latency. ``req_hold`` is 0 while the core domain is in reset.

2.3 Result
----------

A request sampled at edge ``E`` has its result driven from the result output
registers after edge ``E + 10``. The latency is exactly 10 cycles for every
lane and status. While ``res_valid[k]`` is 0, lane ``k`` of ``res_next_hop``,
``res_hash`` and ``res_status`` is 0. For a valid result, ``res_hash`` is the
CRC-16 of the normalized key, whatever the status, and ``res_next_hop`` is 0
unless the status is OK.

The following table gives the status codes, in order of precedence.

=====  ================  ====================================================
Code   Name              Condition
=====  ================  ====================================================
6      NOT_READY         the request entered before table initialization ended
5      DROPPED           the request was presented in the update slot
3      DESC_PARITY       the descriptor fails even parity
1      INVALID_GROUP     descriptor valid 0 with order 11 to 15, or valid 1 with order 11 to 15
2      NO_LIVE_MEMBER    descriptor valid 0 with order 0 to 10
4      BUCKET_PARITY     the bucket fails even parity
0      OK                the bucket's next hop is returned
=====  ================  ====================================================

NOT_READY is decided when the request is sampled at edge 0: a request is
NOT_READY when the top's registered copy of ``init_done`` is 0 at that edge.

2.4 Link events
---------------

An event is transferred at an edge at which ``link_valid`` and ``link_ready``
are both 1. ``link_ready`` is the maintenance partition's registered ready
ANDed in the top with the core domain's reset synchronizer output, so it falls
as soon as ``core_rst_n`` is asserted and no event is transferred while any
part of the core domain is in reset. The event queue holds 4 events. Events
are applied in the order transferred.

2.5 Status counters
-------------------

The top counts every valid result whose status is not OK, in one 16-bit
counter for each lane and status (24 counters). A counter stops at
``16'hFFFF``. READ_COUNTER with the clear bit returns the value and clears the
counter, and an increment in the same cycle as the clear is kept, so the
counter then reads 1.

2.6 Port timing reference
-------------------------

Every input and output delay of section 2 counts from the mean arrival of its
clock at the registers that the port feeds or is driven by. The chip supplies
the clock with a latency that matches the block's insertion delay, so the full
period minus the budget and the uncertainty is left for the block's own path.

2.7 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each domain's synchronized reset is also
synchronized into the other domain. Logic takes every synchronizer output one
register stage later, so that all registers of a domain see a reset at the
same edge. The partitions treat the core reset as a synchronous input.

While the core domain is in reset: ``link_ready`` is 0, requests are ignored,
``res_valid`` is 0, ``req_hold`` is 0, and the ring node refuses every command
with NACK (section 4.3). When the core domain leaves reset, the maintenance
partition clears all tables (section 5.1), every lookup answers NOT_READY until
that ends, and every next hop is live. A command that the node had accepted
before the core reset, or whose response was pending, is lost without a
response. The profile table and status counters return to their reset values
(mask ``6'b111111``, seed ``32'hFFFF_FFFF``, not symmetric; counters 0).

While the ring domain is in reset, ``ring_out_frame`` and ``ring_out_data``
are 0 and the node forgets its node number. The core domain keeps running:
lookups and link events are not disturbed. A command whose 11th payload word
reached the node before the ring reset took effect (see the table below) is
carried out exactly once and changes the tables, but its response is dropped.
Any other command is never carried out (section 4.4). The response FIFO is
flushed by a reset of either domain, by a core reset only once a response
that the node has started to send has been sent whole. The command FIFO is
flushed by a core reset only, so that an ACKed command is carried out exactly
once.

The following table gives the reset timing at the pins. Edges are those of the
clock named, counted from the change of the pin: the 1st edge is the first one
after it. A change inside the setup window of an edge counts from the next
edge.

====================================================  =====================================
Event                                                 Timing
====================================================  =====================================
``core_rst_n`` falls                                  ``link_ready`` 0 at once
``core_rst_n`` falls                                  ``res_valid`` and ``req_hold`` 0 within 2 core edges
``core_rst_n`` falls                                  a CMD header for the node taken at the 1st ring edge is handled as without the reset; from the 2nd ring edge every CMD header for the node is answered NACK
``core_rst_n`` falls                                  a command ACKed before the 2nd ring edge is lost without a response, unless its RSP header has left
``core_rst_n`` falls                                  a response whose RSP header left at the 1st ring edge or earlier is sent whole; from the 2nd ring edge no response is started
``core_rst_n`` rises                                  requests taken from the 3rd core edge (answered NOT_READY until initialization ends)
``core_rst_n`` rises                                  commands NACKed until 3 ring edges after the partitions leave reset, or 4 after a ring reset that ended while the core domain was in reset, or while the node still waits for the dropped response of a command from before a ring reset
``ring_rst_n`` falls                                  the word taken at the 1st ring edge is forwarded or rewritten as without the reset; ``ring_out_*`` 0 from the 2nd ring edge
``ring_rst_n`` falls                                  a command whose 11th payload word is taken at the 2nd ring edge or earlier is carried out exactly once, a later one never
``ring_rst_n`` rises                                  words taken and forwarded from the 4th ring edge, ``ring_out_*`` 0 until then
====================================================  =====================================

3 Tables
========

3.1 Descriptor
--------------

A group ``G`` (11 bits) has one 16-bit descriptor, at bits
``[16*G[2:0]+15 : 16*G[2:0]]`` of descriptor word ``G[10:3]``.

=======  ========  ===================================================
Bits     Field     Meaning
=======  ========  ===================================================
9:0      base      first block of the group, a multiple of 2^order
13:10    order     the group has 2^order blocks (0 to 10)
14       valid     1 for a group with at least one live member
15       parity    even parity: the XOR of all 16 bits is 0
=======  ========  ===================================================

A cleared descriptor (no group) is ``16'h3C00``: valid 0 and order 15. A
group whose members are all down keeps its base and order with valid 0.

3.2 Bucket
----------

The member pool holds 8,192 buckets in 1,024 blocks of eight. Bucket index
``I`` (13 bits) lies in pool bank ``I[12:11]``, word ``I[10:3]``, bits
``[16*I[2:0]+15 : 16*I[2:0]]``. Block ``B`` is pool word ``B[7:0]`` of bank
``B[9:8]``.

=======  =========  ============================================
Bits     Field      Meaning
=======  =========  ============================================
13:0     next hop   returned with status OK
14       spare      written as 0, ignored by lookups
15       parity     even parity over the 16 bits
=======  =========  ============================================

3.3 Lookup
----------

For a request with group ``G``, key ``K`` and profile ``P``:

1. Every field of ``K`` whose mask bit in ``P`` is 0 is cleared.
2. If ``P`` is symmetric and ``{src address, src port}`` is greater than
   ``{dst address, dst port}`` as an unsigned 144-bit number, the two
   addresses are swapped and the two ports are swapped. The result is the
   normalized key ``N``.
3. CRC-32 with polynomial ``0x1EDC6F41`` starts from the profile's seed, and
   CRC-16 with polynomial ``0x1021`` from the seed's low 16 bits. Both shift
   in ``N`` from bit 319 down to bit 0, one bit per step, with no reflection
   and no final XOR: ``f = crc[MSB] ^ bit; crc = (crc << 1) ^ (f ? poly : 0)``.
4. ``fold = crc32[12:0] ^ crc32[25:13] ^ {7'b0, crc32[31:26]}``.
5. With descriptor ``D`` of ``G`` (order ``k``, base ``b``), the bucket index
   is ``{b, 3'b000} | (fold & ((8 << k) - 1))``.
6. The status follows the table in section 2.3, and for OK the next hop is the
   bucket's bits 13:0.

3.4 Hash profile
----------------

The top holds ``PROFILES`` entries, each with a 6-bit field mask, a 32-bit
seed and a symmetric flag. They are written and read over the ring (section
4.5). Requests sampled before a WRITE_PROFILE's 11th payload word reaches the
node use the old entry, those sampled after its RSP header leaves the node use
the new one, and each request uses one whole entry.

4 Ring
======

4.1 Slots and words
-------------------

The ring carries one 16-bit word per ``ring_clk`` cycle. The ring master
divides it into slots of 12 words. The first word of a slot is the header and
has ``ring_in_frame`` set; the other 11 are payload words with the frame bit 0.
The node registers every word and forwards it one cycle later, changed only
where this section says so. A slot that the master has nothing for is EMPTY,
with payload words 0.

The header is ``{type[3:0], node[3:0], seq[7:0]}``. The following table gives
the header types.

======  =========  ===============================================================
Type    Name       Use
======  =========  ===============================================================
0       EMPTY      free slot; a node may fill it with a response
1       ENUM       enumeration; payload word 1 holds the next node number
2       CMD        command to node ``node``, tag ``seq``
3       ACK        a CMD accepted by its node (header rewritten in place)
4       NACK       a CMD refused by its node (header rewritten in place)
5       RSP        response from node ``node`` to the command with tag ``seq``
6-15    --         forwarded unchanged
======  =========  ===============================================================

4.2 Enumeration
---------------

A node leaves ring reset without a number. When an ENUM slot passes, the node
takes payload word 1 bits 3:0 as its number and forwards the slot with word 1
incremented by one. A node without a number forwards every slot unchanged
except ENUM.

4.3 Commands and acknowledgement
--------------------------------

A CMD slot addressed to the node's number is rewritten in place to ACK, or to
NACK when the node cannot take it. The payload is forwarded unchanged. The node
refuses a command (NACK) while the core domain is in reset, or while an earlier
command of this node has not yet been answered or dropped. A node that has not
been enumerated has no number, so it forwards every CMD unchanged. An ACKed
command is handed to the core domain as a whole once its 11th payload word
has passed, and is then carried out exactly once.

4.4 Responses
-------------

Each ACKed command gets one RSP slot, with the command's ``seq``, unless it is
dropped. The node writes it into the first EMPTY slot that passes after the
response reaches the ring domain, replacing the header and all 11 payload
words. A response whose EMPTY slot is cut short by a new header is sent again
in a later EMPTY slot. The RSP header carries the number that the node holds
when it sends the response. Payload word 1 is
``{opcode[3:0], 8'b0, result[3:0]}``. Words 2 to 11 carry the data of the
command (0 where unused) only with DONE, and with NOT_MOVED for DEFRAG, and
are 0 with every other result.

A response is dropped when a ring reset happened while its command was
outstanding, and the node takes a new command only once that response has been
dropped. Any number of ring resets in that time count as one. A slot that is
cut short by a new header is not a command: a CMD whose 11 payload words did
not all pass is never carried out. A CMD header that cuts short this node's
own ACKed command is answered NACK.

A command's response is not released until every table change it caused has
been written in all four lanes, so a request sampled after the response
header leaves the node sees the new tables.

4.5 Command set
---------------

Payload word 1 holds the opcode in bits 15:12. The following table gives the
commands, their arguments and their response data. ``G`` is an 11-bit group in
word 2 bits 10:0.

======  =============  =====================================================  ===========================
Op      Name           Arguments                                              Response data
======  =============  =====================================================  ===========================
1       CREATE         w1[3:0] order, w1[6:4] members - 1, w2 G,               w2[9:0] base
                       w3 to w10 next hops (bits 13:0)
2       DELETE         w2 G                                                   --
3       WRITE_BUCKETS  w1[9:0] block offset, w2 G, w3 to w10 raw buckets 0-7   --
4       READ_BUCKETS   w1[9:0] block offset, w2 G                             w2 to w9 raw buckets 0-7
5       WRITE_DESC     w2 G, w3 raw descriptor                                 --
6       READ_DESC      w2 G                                                   w2 raw descriptor,
                                                                              w3[0] allocated, w3[1] no live member
7       DEFRAG         w2 G                                                   w2[9:0] new base
8       SET_LIVE       w1[0] up, w2[13:0] next hop                            --
9       READ_LIVE      w2[13:0] next hop                                      w2[0] live
10      WRITE_PROFILE  w1[3:0] profile, w2[5:0] mask, w2[8] symmetric,        --
                       w3 seed[31:16], w4 seed[15:0]
11      READ_PROFILE   w1[3:0] profile                                        w2[5:0] mask, w2[8] symmetric,
                                                                              w3 seed[31:16], w4 seed[15:0]
12      READ_COUNTER   w1[1:0] lane, w1[6:4] status, w1[8] clear              w2 count
13      READ_STATUS    --                                                     w2[0] init done,
                                                                              w3[10:0] free blocks
======  =============  =====================================================  ===========================

Bits outside these fields are ignored. The following table gives the result
codes.

=====  =================  ================================================
Code   Name               Meaning
=====  =================  ================================================
0      DONE               carried out (WRITE_DESC and READ_DESC for every
                          group)
1      NO_SPACE           no free block of the order
2      NOT_ALLOCATED      DELETE, WRITE_BUCKETS, READ_BUCKETS or DEFRAG of
                          a group that is not allocated, nothing changed
3      BAD_ARGUMENT       order over 10 (also for CREATE of an allocated
                          group), offset beyond the group, profile index
                          of PROFILES or more, status 0 or over 6
4      ALREADY_ALLOCATED  CREATE of an allocated group; nothing changed
5      BAD_OPCODE         opcode 0, 14 or 15
6      NOT_MOVED          DEFRAG found no free block below the base
=====  =================  ================================================

Commands 10 to 12 and opcodes 0, 14 and 15 are answered by the top's
dispatcher, the others by the maintenance partition.

5 Maintenance
=============

5.1 Initialization
------------------

After the core domain leaves reset the maintenance partition writes
``16'h3C00`` to every descriptor of the master copy and, one word per update
slot, of the four replicas (256 slots). It marks all 1,024 blocks free (one
free block of order 10), every group unallocated and every next hop live.
``init_done`` rises once the slot that carries the last cleared word has
written it in all four lanes. Commands 10 to 12 are carried out, and opcodes
0, 14 and 15 answered, at once. The other commands and link events wait until
then, so READ_STATUS always reads init done 1 and ``link_ready`` is 0 during
initialization.

5.2 Operations
--------------

One sequencer carries out every command of the maintenance partition, reads
included, and the handling of every link event, one at a time and each to its
end, taking a waiting command and a waiting link event in turn. A read
therefore waits while a pass runs. Every change is written to the master
copy first and then broadcast, one 128-bit word per update slot.

- CREATE allocates the lowest free block of the order. Only when the order
  has no free block is the lowest free block of the next larger order that
  has one split, its lower half taken and the upper halves freed. Bucket ``j`` of the group (``j`` from 0 to ``8*2^k - 1``, in block
  ``base + j/8``, slot ``j mod 8``) gets next hop ``n[j mod m]`` with even
  parity. Replacement (section 5.3) is applied to the group, then the buckets
  are broadcast, then the descriptor (valid, or valid 0 if no member is live).
- DELETE of an allocated group writes ``16'h3C00`` to its descriptor,
  broadcasts it, and frees its blocks once two further update slots have
  passed. Buddies are merged on free. It clears both of the group's bits
  (allocated and no live member), so READ_DESC then reads w3 as 0. DELETE of
  an unallocated group changes nothing, whatever its descriptor holds.
- WRITE_BUCKETS stores the eight buckets as given (their parity bits too),
  applies replacement to the group, and broadcasts every word of the group that
  changed, including the written one.
- WRITE_DESC stores and broadcasts the raw descriptor and changes no allocation
  state. It exists to plant faults. DELETE, DEFRAG and the bucket commands
  trust the descriptor of an allocated group, so a planted base or order is
  used as written. For an allocated group whose planted order is over 10, the
  bucket commands answer BAD_ARGUMENT, DEFRAG answers NOT_MOVED with the base
  in word 2, DELETE answers DONE and clears the descriptor without freeing
  blocks, and a replacement pass skips the group.
- DEFRAG allocates the lowest free block of the group's order. If that lies
  below the base, the group's words are copied there and broadcast, the
  descriptor is swapped to the new base and broadcast, and the old blocks are
  freed two update slots later. Otherwise the new block is freed again and the
  result is NOT_MOVED, with the current base in word 2. Because allocation
  prefers a free block of the group's own order, DEFRAG can answer NOT_MOVED
  while a larger free block lies below the base.
- A down event (link or SET_LIVE) clears the next hop's liveness bit and then
  applies replacement to every allocated group. An up event sets the bit and
  applies replacement to every allocated group that has no live member and
  holds the next hop in one of its buckets, which makes that group valid again.

5.3 Replacement
---------------

Within one group, every bucket whose next hop is down takes the next hop of
the next bucket, in circular order of bucket index within the group, whose
next hop is live. Buckets with a parity error are left as they are and do not
count as live. If no bucket is live, the buckets are kept and the descriptor
is written with valid 0 and its base and order kept (NO_LIVE_MEMBER). The
descriptor is read again at the start of each group's replacement. Outside
CREATE, replacement rewrites the descriptor, with good parity, only where its
valid bit differs from whether a live bucket was found. A planted valid 0 over
live buckets therefore becomes valid 1, and a planted parity error is left
while the valid bit matches.

5.4 Ordering rules
------------------

A lookup's result is either the state before or the state after an operation.
To keep it so, a descriptor that takes a valid group to valid 0 reaches the
lanes before every pool word of that group that the same operation writes, and
so does the descriptor of a CREATE whose group has no live member, since
WRITE_DESC can leave a valid descriptor on an unallocated group. Every other
descriptor reaches the lanes after the pool words of its group that the
operation writes, and a descriptor with valid 1 therefore points only at
buckets that all lanes already hold. For a group whose descriptor WRITE_DESC
planted, one-word writes cannot keep the rule: where CREATE gives it a live
member, lookups under the planted descriptor can see the new buckets before
the new descriptor arrives, and where the planted order differs, such a lookup
can return a member that neither state gives. A descriptor is cleared or swapped
before its old blocks are freed, and a freed block is not allocated again
until two update slots have passed. Consequently a lookup never reads a bucket
of another group.

6 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
several lanes, one group, one cycle            each lane looks up independently
lookup and update of the same word in one      the update slot carries no lookup; requests
slot                                           sampled before the slot see the old word and
                                               those after it the new one
command and link event on one group            the order is free, and the end state is that
                                               of the order taken, because an up event
                                               restores no bucket that was replaced
down event during DEFRAG or DELETE             the operation completes first, then the event
profile write and a request using it           requests sampled before the WRITE_PROFILE's
                                               11th payload word reaches the node use the old
                                               entry, those sampled after its RSP header
                                               leaves the node use the new one, and each
                                               request uses one whole entry
counter read and a counted result in one       the increment is not lost; the read returns
cycle                                          the value before or after it
=============================================  ==============================================

7 Partition ports
=================

7.1 ecmp_lane
-------------

The following table lists the ports of ``ecmp_lane``. Every input is sampled
by a register at the lane's edge, and every output is driven by a register.

===================  =====  =====  ===========================================
Port                 Dir    Width  Function
===================  =====  =====  ===========================================
``core_clk``         in     1      clock
``core_rst_n``       in     1      synchronous reset, active low
``req_valid``        in     1      request valid
``req_slot``         in     1      this position is the update slot
``req_group``        in     11     group
``req_key``          in     320    key, not yet masked
``req_mask``         in     6      profile field mask
``req_seed``         in     32     profile seed
``req_symmetric``    in     1      profile symmetric flag
``upd_valid``        in     1      broadcast beat valid
``upd_first``        in     1      the beat is a header
``upd_data``         in     16     beat data
``res_valid``        out    1      result valid
``res_next_hop``     out    14     next hop
``res_hash``         out    16     CRC-16
``res_status``       out    3      status (codes of section 2.3, never 6)
``scan_en``          in     1      scan shift enable
``test_mode``        in     1      test mode
``scan_in``          in     1      scan chain input
``scan_out``         out    1      scan chain output
===================  =====  =====  ===========================================

A request sampled at the lane's input registers at edge ``L`` (edge 2 of the
request) has its result driven by the lane's output registers after edge
``L + 5``. The descriptor SRAM samples the word address at ``L + 1`` and the
pool SRAM at ``L + 3``. ``req_slot`` is 1 for the position of the update slot
(``req_valid`` may be 1 there too); it is answered DROPPED if valid, and it
reads no SRAM.

A broadcast word arrives as nine beats on consecutive cycles: a header beat
``{5'b0, target[2:0], addr[7:0]}`` with ``upd_first`` 1, then eight data beats
with bits ``[15:0]``, ``[31:16]`` up to ``[127:112]``. Target 0 to 3 is pool
bank 0 to 3, and 4 is the descriptor SRAM. The header beat is sampled at the
lane's input register exactly 10 cycles before the slot marker (at ``S - 10``
when ``req_slot`` is sampled at ``S``), so the last data beat is sampled at
``S - 2``. The lane writes the word into the descriptor SRAM at ``S + 1`` or
into the pool bank at ``S + 3``. A word with fewer than eight data beats is
not written.

7.2 ecmp_maint
--------------

The following table lists the ports of ``ecmp_maint``.

===================  =====  =====  ===========================================
Port                 Dir    Width  Function
===================  =====  =====  ===========================================
``core_clk``         in     1      clock
``core_rst_n``       in     1      synchronous reset, active low
``link_valid``       in     1      link event transferred at the top's pins
``link_up``          in     1      1 up, 0 down
``link_next_hop``    in     14     next hop
``link_ready``       out    1      at least two free entries in the queue
``cmd_valid``        in     1      command word valid
``cmd_data``         in     16     command word (payload words 1 to 11)
``cmd_ready``        out    1      a whole command can be taken
``rsp_valid``        out    1      response word valid
``rsp_data``         out    16     response word (payload words 1 to 11)
``rsp_ready``        in     1      the dispatcher can take a whole response
``upd_slot``         in     1      update slot marker (one cycle in 16)
``upd_valid``        out    1      broadcast beat valid
``upd_first``        out    1      header beat
``upd_data``         out    16     beat data
``init_done``        out    1      table initialization has ended
``scan_en``          in     1      scan shift enable
``test_mode``        in     1      test mode
``scan_in``          in     1      scan chain input
``scan_out``         out    1      scan chain output
===================  =====  =====  ===========================================

``link_valid`` already means a transfer, since the top qualifies it with
``link_ready`` at the pins. Because the input and the ready output are both
registered, ``link_ready`` is 1 only while two entries are free.

A command is 11 words on consecutive cycles with ``cmd_valid`` 1, sent only
while ``cmd_ready`` is 1 and no earlier command is unanswered. The top sees
``cmd_ready`` a few cycles late, so once ``cmd_ready`` is 1 it stays 1 until a
command word arrives or the partition is reset. A response is
11 words on consecutive cycles with ``rsp_valid`` 1, sent only while
``rsp_ready`` is 1.

When ``upd_slot`` is sampled at the maintenance partition's input register at
edge ``U``, the header beat of the next word, if there is one, is driven from
its output register after edge ``U + 1`` and the data beats after ``U + 2`` to
``U + 9``. The top places ``upd_slot`` so that this header reaches every lane
10 cycles ahead of that lane's slot marker.

8 Scan
======

Scan chains run between ``scan_in[i]`` and ``scan_out[i]`` as follows. Each
chain holds flops of one clock and one edge. The scan flops have only an
inverted output, so a chain with an odd number of flops inverts end to end
(the flop counts are those of the netlist, which ``make scan-shift`` traces).

=======  ==============================
Chain    Flops
=======  ==============================
0 to 3   ``u_lane0`` to ``u_lane3``
4        ``u_maint``
5, 6     top, core_clk
7        top, ring_clk
=======  ==============================
