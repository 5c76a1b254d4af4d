.. ===========================================================================
.. design_review.rst -- review findings of polypore-ECMP and their tests
.. ===========================================================================

==============================
polypore-ECMP design review
==============================

1 Method
========

The architecture plan was reviewed before any design work, against the
requirements alone, by working concrete cases through it step by step. The
review covered area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. It reports only faults that a failing case shows. Cases R1 to R10
come from that review. Cases S1 to S6 come from a second review of the changes
made while the specification and the interface were written. Cases T1 to T5
come from a third review, of the floorplan section as revised for the seventh
pass, made against the requirements and that section alone.

Severity is high where the design would give a wrong answer or miss a target,
medium where it would fail under a rare sequence or leave no margin, and low
where only an estimate was off. Bench runs are named by their plusarg in the
top-level testbench (``+test=NAME`` in ``tb/ecmp_tb.sv``).

2 Findings
==========

The following table gives each failing case with its severity, the fix or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A field mask of one bit per key bit makes each profile 353 flops with a
       share of four 353-bit read multiplexers. The top reaches about 16,700
       cells at 8 profiles and 28,000 at 16, against 13,000.
     - high
     - The mask has one bit per key field. An entry is 39 bits, about 150
       cells, and the lane clears the masked fields (polypore-ECMP
       specification, section 1).
     - Cell count of ecmp_top at first synthesis with ``PROFILES`` set,
       against the cell ceiling in sign-off
   * - R2
     - Lanes 0 and 1 both fed through channel A put 732 request bits across
       its west end, more than a 12 um channel can route. The south band was
       near full with the feeds of lanes 2 and 3.
     - high
     - Each lane takes its request on its west edge. Lanes 0 and 2 are fed
       straight from the west strip, so each channel cut carries at most one
       feed (polypore-ECMP specification, section 9.4).
     - Global route congestion of ecmp_top at the first full pass
   * - R3
     - A lane of about 129 x 150 um holds a realistic 2,300 to 2,800 um2 of
       cells at about 50% utilization, not 54%.
     - low
     - Outlines are first estimates, derived in the polypore-ECMP
       specification, section 9.2, and resized from the first synthesis,
       with the die derived again at the 1.5 ratio.
     - Floorplan check script on each partition's placed database
   * - R4
     - A group whose only next hop goes down is marked invalid, answers like a
       deleted group and stays so after the next hop returns. Creating it
       again leaks its blocks, and a free taken from its descriptor can free
       block 0 of a live group.
     - high
     - The group keeps its blocks and answers NO_LIVE_MEMBER. Allocated and
       no-live-member bits are kept for each group, an up event revives it,
       and DELETE frees only an allocated group.
     - ``+test=replace`` (all members down, one up, then delete and
       create again)
   * - R5
     - A ring reset while a command waits in the dispatcher or runs in the
       maintenance partition. The command survives, and its response answers
       the next command, so every later answer is one late.
     - high
     - A ring reset clears the node's partial command. A command already in
       the core domain completes, and its response is dropped. The first form
       of this fix, a one-bit epoch, is replaced as S5 gives.
     - ``+test=ring_reset`` (ring reset in mid-command, then a read)
   * - R6
     - A replacement pass holds a group's base while defragmentation moves the
       group, or while a delete frees its blocks and they are allocated again.
       Buckets are left on a down next hop, or stale buckets are written into
       another group.
     - high
     - One sequencer runs every operation that changes the tables, each to
       its end, and a pass reads the descriptor again before each write-back.
     - Murphi model of the update protocol (``make model``) and
       ``+test=replace`` (link down during DEFRAG and during DELETE)
   * - R7
     - A read's response cannot be written into its own command slot, because
       the round trip through both crossings and the maintenance partition
       lasts longer than the slot.
     - medium
     - The node acknowledges in place and posts the response later in an
       EMPTY slot, with the command's sequence number. The latency bound is
       derived in the polypore-ECMP specification, section 6.3.
     - ``+test=ring_enum`` and every run that reads over the ring, with the
       response latency measured
   * - R8
     - Initialization is reported done before the lanes hold the last cleared
       descriptor word. A request sampled just before that slot reads a
       descriptor from before the reset with good parity and answers OK.
     - medium
     - NOT_READY is decided at edge 0, and only requests sampled after the
       slot that carries the last cleared word are looked up.
     - ``+test=core_reset`` (core reset in mid-traffic, request in the first
       cycle after)
   * - R9
     - ``link_ready`` stays high one cycle into a core reset, because the
       partition sees the reset one register later, so one event is lost.
       After a core reset every next hop reads live although its link is
       down.
     - medium
     - The top gates ``link_ready`` with the asynchronously asserted reset.
       After a core reset the ring master rewrites liveness with the groups.
     - ``+test=core_reset`` (core reset with a link event pending)
   * - R10
     - A broadcast word timed for the pool SRAM's idle edge misses the
       descriptor SRAM's idle edge two cycles earlier, most of all in lanes 2
       and 3.
     - low
     - Every word is complete in all four lanes before the idle edge of the
       descriptor stage (last beat at S - 2, write at S + 1).
     - ``+test=workload`` (descriptor updates in every slot)
   * - S1
     - Port delays had no stated clock reference. Counted from the clock pin,
       the 595 ps insertion delay leaves revision B's result path
       1000 - 500 - 30 - 595 = -125 ps, which cannot be met.
     - high
     - Budgets count from the mean clock arrival at the port registers,
       because the chip supplies the clock with the insertion delay accounted
       for (polypore-ECMP specification, section 12).
     - Sign-off timing of ecmp_top in both revisions, with port delays
       referred to the mean arrival
   * - S2
     - A next hop marked down by SET_LIVE stayed in groups that were created
       or written later, because replacement ran only at the down event.
     - high
     - Replacement runs after every CREATE and WRITE_BUCKETS, and SET_LIVE
       acts as a link event.
     - ``+test=replace`` (SET_LIVE down, then CREATE and WRITE_BUCKETS
       naming that next hop)
   * - S3
     - A lane could not tell a group with no live member from a cleared
       descriptor, since both had valid 0.
     - high
     - Valid 0 with order 0 to 10 means NO_LIVE_MEMBER, and ``16'h3C00``
       (order 15) means cleared (polypore-ECMP interface, section 2.3).
     - ``+test=status`` (descriptors planted with WRITE_DESC)
   * - S4
     - The node acknowledged commands while the core domain was in reset, and
       could hand part of a command across the crossing.
     - high
     - The node answers NACK while the core domain is in reset, and each FIFO
       entry holds a whole command or response.
     - ``+test=core_reset`` (command sent during the core reset) and the
       sign-off crossing check
   * - S5
     - Two ring resets during one outstanding command brought a one-bit epoch
       back to its old value, so the stale response was taken as the answer
       to the next command.
     - medium
     - The node keeps one command outstanding. After any number of ring
       resets it refuses new commands until that command's response has come
       back across the crossing, and drops that response.
     - ``+test=ring_reset`` (two ring resets during one command, then a read)
   * - S6
     - Channel A was near full, with a 140-bit broadcast bus to each of lanes
       0 and 1 beside the 372-bit feed of lane 1.
     - medium
     - The broadcast is sent as nine serial 16-bit beats on 18 wires a lane
       (polypore-ECMP interface, section 7.1). Channel A's fullest cut then
       uses 388 of 563 tracks (polypore-ECMP specification, section 9.4).
     - Global route congestion of ecmp_top and ``+test=workload``
   * - T1
     - The south end of the column channel would carry lane 3's feed (372),
       its clock (6) and the 140 nets that the sixth pass sent round the lane
       rows (broadcast to lanes 2 and 3, commands and responses, results of
       lanes 2 and 3): 518 of 566 routable tracks, 91.5%.
     - medium
     - The detour pass lets nets cross a lane row north to south on M7, as
       the plan intended, so those 140 nets leave the column channel and the
       cut carries 378 (67%) (polypore-ECMP specification, section 9.5).
     - ``make check-channels`` on the seventh pass's global route
   * - T2
     - The pin figures were those of the sixth pass's outline: revision B's
       result edge is 37.3 um (776 M5 tracks, one pin in 0.27 um), not 60
       um, and lane row 1's request pins get 0.20 um each, not 0.22 um.
     - low
     - Restated from the seventh pass's outline (polypore-ECMP
       specification, section 9.3). Every group still fits.
     - Pin sides by ``make check-floorplan``; the pin pitch of each group is
       not checked by a script
   * - T3
     - The outline section kept the first estimate (lane 121 x 146 um, a 20
       um south band), and the top's regions were summed as 30,200 um2
       without the column channel; they are 36,817 um2.
     - low
     - Only the derivation of the seventh pass is kept, with the regions'
       areas (polypore-ECMP specification, section 9.2).
     - Die area and outline ratio by ``make check-floorplan``
   * - T4
     - The cut table predated the move of the nets off the column channel
       and the 45 um south band: the band's cut has 1,817 routable tracks,
       not 805, and channel B carries the lower half of lane 1's feed.
     - low
     - Every cut recounted with all its nets (polypore-ECMP specification,
       section 9.4); every cut is under 70%.
     - ``make check-channels`` on the seventh pass's global route
   * - T5
     - A 7 um channel has 194 M3 and 145 M5 tracks, so the SRAM's 267 pins
       would use 98.5% of its routable vertical tracks, not 79%. The nets
       must step east on M6 and run on M5 over the SRAM (348 tracks), where
       channel and SRAM together are 49% used.
     - low
     - Stated in the polypore-ECMP specification, section 9.1; the lane
       routes to M6 over its SRAM row.
     - Detailed route of the seventh pass's lane with no marker, and its
       hold at FF in sign-off; M3 and M5 use in one channel was not counted

3 Figures recomputed
====================

The first review also recomputed the following without finding a fault: the
index arithmetic and bus widths, the register boundaries of the pipeline (then
12 cycles long), 3,750 lookups per microsecond, the SRAM read stage (about
750 ps), the CRC stage (about 500 ps), an unbuffered 330 um M7 net (about
100 ps), the port budgets of both revisions, the split of the clock insertion
delay into 300 and 250 ps, and the split of the IR drop. These figures come
from reading, not from a synthesized or placed design, and are estimates.
