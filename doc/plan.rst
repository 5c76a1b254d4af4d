.. ===========================================================================
.. plan.rst -- specification, floorplan and clocking of polypore-ECMP
.. ===========================================================================

==============================
polypore-ECMP specification
==============================

1 Design
========

polypore-ECMP resolves an ECMP next-hop group to one next hop for four
request lanes in every cycle at 1.0 GHz, in ASAP7. A request carries an
11-bit group ID, a 4-bit hash profile and a 320-bit flow key. A lane masks and
normalizes the key, computes a CRC-32 and a CRC-16 over it, reads the group's
descriptor and then one bucket of the group's member pool, and returns a 14-bit
next hop exactly 10 cycles after the request is sampled. The maintenance
partition keeps the master tables, allocates member blocks, replaces failed
members and compacts the pool. It writes one 128-bit word into all four lane
replicas in the update slot, which is one cycle in every 16. The chip carries
two instances, one for each half of the switch.

The design has three levels. The lane partition is placed four times
(``u_lane0`` to ``u_lane3``) and the maintenance partition once (``u_maint``),
both as hardened macros inside ``ecmp_top``. The following table gives each
level with its size and memories. The first synthesis counts include the
SRAMs and, at the top, the five partition instances.

==========================  ===============  ===============  ===============  ==========
Figure                      ecmp_lane        ecmp_maint       ecmp_top (own)   Design
==========================  ===============  ===============  ===============  ==========
Instances                   4                1                1                6
Cells, estimate             21,000 each      19,000           13,000           116,000
Cells, first synthesis      8,590 each       9,765            16,975           61,100
Cells, corrected estimate   9,000 each       10,000           17,000           63,000
SRAMs 256x128               5 each           5                0                25
SRAMs 256x64                0                2                0                2
Utilization target          54%              53%              none
Routing layers              M1 to M6         M1 to M6         M1 to M7
==========================  ===============  ===============  ===============  ==========

The sizing parameter is ``PROFILES``, the number of hash profiles, planned 16
and accepted from 8 to 16. A profile entry holds a 6-bit field mask, a 32-bit
seed and the symmetric flag. Each profile therefore costs 39 flops and its
share of four 39-bit read multiplexers, about 150 cells (estimate), so 16
profiles take about 2,400 cells of the top and 8 take about 1,200. After the
first synthesis ``PROFILES`` is set to the value that brings the top nearest
13,000 cells. A level that still misses its estimate has its estimate
corrected, and its logic is neither padded nor cut. Throughput does not depend
on ``PROFILES``.

The first synthesis gave the top 16,975 own cells at 8 profiles, 18,467 at
12 and 20,023 at 16, about 380 cells a profile rather than 150. Each entry is
read by five multiplexers (four lanes and the ring's READ_PROFILE), has a
write-enable multiplexer and resets to all ones, and every flop maps to a
flop with an inverted output and an inverter. ``PROFILES`` is therefore 8,
the value nearest 13,000, and the top's estimate is corrected to 17,000. The
lane came out at 8,590 cells and the maintenance partition at 9,765, because
their logic is narrower than the estimate assumed (one 352-bit key stage, two
CRC trees and two 16-bit selects in a lane, 1,052 flops). Their estimates are
corrected to 9,000 and 10,000, and the design to about 63,000 cells.

Every SRAM is placed behind a wrapper (``ecmp_sram_256x128``,
``ecmp_sram_256x64``), and so is every clock gate (``ecmp_clock_gate``) and
synchronizer (``ecmp_sync``). The wrappers hold the kit's fakeram macros. The
kit's model of these macros ORs a write into the old word, so the project
supplies its own model of each macro.

2 Function
==========

The ports, formats and ordering rules are those of the polypore-ECMP
interface, which is the contract for verification. The key layout is given in
its section 2.1 and the steps of a lookup in its section 3.3. In short, the
top reads the profile, the lane clears the masked fields, swaps source and
destination for a symmetric profile, computes both CRCs, folds the CRC-32 to
13 bits and forms the bucket index as the group's base block ORed with the
folded hash. The status codes and their precedence are those of section 2.3.

Lookups run at four per cycle in 15 of every 16 cycles. That is
4 x 15/16 x 1.0 GHz = 3.75 G lookups/s, or 3,750 lookups per microsecond.
One instance serves half of the 12.8 Tb/s switch, so it keeps up with line
rate for packets of 6.4 Tb/s / 3.75 G/s / 8 = 213 bytes and more, counted on
the wire.

The tables are sized as follows.

=====================  ===========================  ============================
Table                  Size                         Memory
=====================  ===========================  ============================
Descriptors            2,048 groups x 16 bits       1 x 256x128, 8 a word
Member pool            8,192 buckets x 16 bits      4 x 256x128 banks, 1 block a word
Free lists             2,047 bits                   words 0 to 31 of a 256x64
Liveness               16,384 next hops x 1 bit     a whole 256x64
Group state            2 x 2,048 bits               spare words of the free-list 256x64
Hash profiles          PROFILES x 39 bits           flops in the top
=====================  ===========================  ============================

Each lane holds a replica of the descriptors and the pool (5 SRAMs). The
maintenance partition holds the master copy of both (5 SRAMs) and the two
256x64 SRAMs.

3 Lookup pipeline
=================

Edge 0 of a request is the edge at which the request input registers sample
it, and edge n is n cycles later. The following table gives the register
boundaries. Every partition port is registered on both sides, and every
transport across the top is one flop-to-flop cycle.

=====  ==========================  ==========================================================
Edge   Place                       Work ending at this edge
=====  ==========================  ==========================================================
0      top, west strip             request input registers, with no logic in front
1      top, west strip             profile entry read (a PROFILES to 1 multiplexer of 39 bits)
2      lane input registers        transport to the lane (edge L of the lane)
3      lane                        fields masked, key normalized, descriptor SRAM address
4      lane                        CRC-32 and CRC-16, descriptor selected and parity-checked
5      lane                        bucket index formed, pool SRAM address of its bank
6      lane                        bucket selected and parity-checked, status decided
7      lane output registers       result driven by the lane
8      top                         lanes 2 and 3 in the south band, lanes 0 and 1 delayed
9      top                         lanes 2 and 3 in channel B, lanes 0 and 1 delayed
10     top, north-east region      result output registers, with no logic behind
=====  ==========================  ==========================================================

The latency is 10 cycles, against the limit of 16. The six spare cycles are
held for stages that timing closure may need. Using one would change the
latency fixed in the polypore-ECMP interface, section 2.3. Lanes 0 and 1 lie
nearer the north-east region, so their results pass two delay registers there
and reach edge 10 together with those of lanes 2 and 3, which come from the
south band.

The two longest stages are the SRAM reads (edge 3 to 4 and edge 5 to 6, about
750 ps including selection and parity) and the CRC stage (edge 3 to 4, about
500 ps). These are estimates from reading, not from a synthesized design,
and the first placed timing replaces them.

4 Update slot and broadcast
===========================

A 4-bit slot counter in the top starts when the core domain leaves reset. The
cycle at phase 15 at the request pins is the update slot, and ``req_hold`` is
1 in the cycle before it (polypore-ECMP interface, section 2.2). A request
presented in the update slot is answered DROPPED at the normal latency. The
slot marker (``req_slot``) travels with the requests, so that each lane sees it
at its own edge L.

The maintenance partition sends each table word to the lanes as nine 16-bit
beats on ``upd_valid``, ``upd_first`` and ``upd_data[15:0]``, 18 wires a lane.
The beat format and its timing are given in the polypore-ECMP interface,
section 7.1. The header beat reaches a lane 10 cycles before its slot marker
(edge S - 10), and the last data beat 2 cycles before it. The lane writes the
word into its descriptor SRAM at S + 1 or into a pool bank at S + 3, the idle
edges of its descriptor and bucket stages. The word is therefore complete in
every lane before the earlier of the two idle edges. The top gives the
broadcast path to every lane the same number of register stages, so the header
reaches all four lanes at the same edge, and places ``upd_slot`` at the
maintenance partition accordingly (polypore-ECMP interface, section 7.2).

The broadcast carries one 128-bit word every 16 cycles, 62.5 M words/s.

5 Maintenance
=============

5.1 Sequencer
-------------

One sequencer in the maintenance partition carries out every operation that
changes the tables, one at a time and each to its end. An operation is a
command, the handling of one link event or SET_LIVE, or one defragmentation
move. The operations and their results are given in the polypore-ECMP
interface, sections 4.5 and 5.2. Every change is written to the master copy
first and then broadcast. No operation holds a descriptor across another, and
replacement reads a group's descriptor again before it writes the group's
buckets. The ordering rules of section 5.4 of the interface keep a lookup from
ever mixing a descriptor with buckets of another group.

Link events enter a queue of four. ``link_ready`` is 1 while two entries are
free, because both the input and the ready output are registered.

5.2 Buddy allocator
-------------------

The pool has 1,024 blocks of eight buckets, and a group of order k takes 2^k
aligned blocks (k from 0 to 10). The free lists hold one bit for each block
and order, 1,024 + 512 + ... + 1 = 2,047 bits, in words 0 to 31 of the
free-list SRAM (32 x 64 = 2,048 bits, one spare). The bits of order k start at
bit 2048 - 2^(11-k), so order 0 fills words 0 to 15 and orders 5 to 10 share
word 31. A 32-bit summary register holds one bit for each of these words,
set while the word has a free bit. An allocation therefore reads only the word
that the summary points to.

An allocation of order k takes the lowest free block of the smallest order at
or above k. If that order is larger than k, the block is split, and the upper
half of each split is marked free at the order below. A free merges the block
with its buddy while the buddy is free, and marks the merged block free at the
highest order reached. After reset the whole pool is one free block of order
10.

A block that is freed is not allocated again until two update slots have
passed. The two slots (32 cycles) exceed the 2 cycles between a lane's
descriptor and bucket reads and every lookup in flight (10 cycles), so no
lookup can read a freed block after it has been given to another group.

The partition also keeps two bits for each group in spare words of the
free-list SRAM, ``allocated`` and ``no live member``. A DELETE frees the blocks
of an allocated group only, and never trusts a descriptor whose allocated bit
is clear.

5.3 Liveness
------------

The liveness bitmap holds one bit for each of the 16,384 next hops, at word
n[13:6] and bit n[5:0] of the second 256x64. A link event and SET_LIVE change
a bit in the same way, and both are operations of the sequencer.

5.4 Replacement
---------------

A down event clears the next hop's bit and then passes over every allocated
group. Within a group, every bucket whose next hop is down takes the next hop
of the next bucket, in circular order of bucket index, whose next hop is live.
Buckets with a parity error are left as they are and do not count as live.
Replacement also runs on a group after each CREATE and WRITE_BUCKETS, so a
lookup never returns a next hop that was marked down before the group was
created or written. Only a group with no live member keeps such next hops in
its buckets, under a descriptor with valid 0.

A group whose buckets are all down keeps its buckets and blocks. Its
descriptor is written with valid 0 and its base and order kept, so lookups
answer NO_LIVE_MEMBER, and its no-live-member bit is set. A cleared descriptor
is ``16'h3C00`` (valid 0, order 15), and the lanes tell the two apart by the
order field (polypore-ECMP interface, section 2.3).

An up event sets the bit and passes over every allocated group that has no
live member and holds the next hop in one of its buckets. Replacement then
makes that group valid again with the returning next hop in its down buckets.

A pass visits the 2,048 groups in order, one at a time. For each allocated
group it reads the state bits and the descriptor, reads the pool words once to
find a live bucket and once more to replace the down buckets, and hands each
changed word to the broadcaster. A group of order 0 takes 6 cycles for its
state bits and descriptor, 12 for each read of its pool word and 4 to finish.
A group of order k reads up to 2^k words twice, so larger groups take fewer
cycles per block. The following table gives the sequencer's cycles for each
group of a pass.

===========================================================  =============================
Group                                                        Cycles
===========================================================  =============================
not allocated, or with a live member in an up event's pass   3
order 0, live bucket found, nothing changed                  34
order 0, no live bucket, nothing changed                     22
order 0, pool word changed                                   35
order 0, last live member lost (descriptor to valid 0)       28
order 0, revived, pool word unchanged                        40
order 0, revived, pool word changed                          41 and the broadcaster's wait
===========================================================  =============================

The longest passes have the pool full of 1,024 groups of order 0 and the other
1,024 groups unallocated. A down event's pass then takes
1,024 x 34 + 1,024 x 3 = 37,888 cycles when it changes no word and 38,912
cycles when it changes every pool word. The broadcaster is free again within
25 cycles of taking a word, so it never holds up a down event's pass. An up
event's pass that revives every group takes 44,032 cycles. When each revived
group's pool word changes too (groups created while all their members were
down), each group sends two words and waits for the update slots: 3 slots a
group when the allocated groups are consecutive (52,224 cycles) and 4 slots
when they alternate with unallocated ones. That is the longest pass,
1,024 x 64 = 65,536 cycles or about 66 us. A SET_LIVE command is answered
about that long plus the latency of section 6.3 after it is sent.

A pass takes no event from the link queue. ``link_ready`` is 0 while three or
four events wait (polypore-ECMP interface, section 7.2), and the sequencer
takes the next event when a pass ends, after a waiting command if the pass was
an event's. With the queue full, ``link_ready`` stays 0 for the rest of the
running pass and the whole of the next, and longer when SET_LIVE commands take
their turns between them. The port manager must hold its events that long.

5.5 Defragmentation
-------------------

DEFRAG moves one group, chosen by the ring master. The sequencer allocates the
lowest free block of the group's order. If it lies below the group's base, the
2^k pool words are copied and broadcast, then the descriptor is swapped to the
new base and broadcast, and the old blocks are freed two update slots later.
Otherwise the new block is freed at once and the result is NOT_MOVED. A move
of order k takes 2^k + 1 update slots plus the two slots of quarantine.

5.6 Table initialization
------------------------

After the core domain leaves reset the maintenance partition writes
``16'h3C00`` to every descriptor of the master copy and, one word per update
slot, to the four replicas. The replicas take 256 slots, that is
256 x 16 = 4,096 cycles or 4.1 us at 1.0 GHz. The free lists, group bits and
liveness bitmap are written in the master SRAMs meanwhile (32 + 64 + 256 words,
well inside the 4,096 cycles). ``init_done`` rises once the slot that carries
the last cleared word has written it in all four lanes. A request sampled
while the top's registered copy of ``init_done`` is 0 answers NOT_READY. The
dispatcher carries out commands 10 to 12, and answers opcodes 0, 14 and 15, at
once. The other commands and link events wait until ``init_done`` rises, so
READ_STATUS always reads init done 1.

6 Ring
======

6.1 Slots and enumeration
-------------------------

The ring carries one 16-bit word and a frame bit in each ``ring_clk`` cycle.
The ring master divides it into slots of 12 words, a header and 11 payload
words (polypore-ECMP interface, section 4.1). The node registers every word
and forwards it one cycle later. A node leaves ring reset without a number and
takes one from the next ENUM slot, so the two instances need no strap pins
(section 4.2 of the interface).

6.2 Commands and posted responses
---------------------------------

A CMD slot addressed to the node is rewritten in place to ACK, or to NACK when
the node cannot take it. The node keeps one command outstanding at a time, and
refuses a second one until the first has been answered or dropped. An ACKed
command crosses into the core domain as a whole once its 11th payload word has
passed. Commands 10 to 12 and opcodes 0, 14 and 15 are answered by the top's
dispatcher and the others by the maintenance partition.

The response is posted later in a slot of its own. The node writes it into the
first EMPTY slot that passes once the response has reached the ring domain,
with the command's sequence number in the header (section 4.4 of the
interface). A response that changes the tables is released only after every
change has been written in all four lanes.

6.3 Response latency
--------------------

The following table derives the bound for a read command (READ_DESC, for
example) with the sequencer idle, from the CMD header at the node's input to
the RSP header at its output. One ring word is 4 ns, or 4 core cycles.

============================================================  ==========
Step                                                          Ring words
============================================================  ==========
Header and 11 payload words pass the node                     12
Command written into the command FIFO                         1
Write pointer synchronized into core_clk (3 core cycles)      1
Dispatcher sends 11 words with the boundary registers (14)    3.5
Sequencer reads the master copy and builds the response (16)  4
Response of 11 words to the dispatcher (14)                   3.5
Written into the response FIFO (1)                            0.25
Write pointer synchronized into ring_clk (2 flops and phase)  3
Wait for the next slot header, at most                        12
RSP header registered out                                     1
Total                                                         41.25
============================================================  ==========

The bound is 42 ring words, 168 ns, provided that the first slot header to
pass after the response is ready belongs to an EMPTY slot. Each slot in
between that is not EMPTY adds 12 words. The 16 cycles of the sequencer and
the core-side cycle counts are estimates, and the whole figure is an estimate
until the testbench measures it.

7 Clock-domain crossings and resets
===================================

7.1 Crossings
-------------

Commands cross from ``ring_clk`` to ``core_clk``, and responses back, through
two asynchronous FIFOs with Gray-coded pointers and two-flop synchronizers
(``ecmp_sync``). An entry holds a whole command or response of 11 words, so a
reader never sees part of one. Every other signal that crosses is a level
through an ``ecmp_sync``: the core domain's reset state into the ring domain,
the ring domain's reset into the core domain, and the dispatcher's busy state
(a command not yet answered) into the ring domain. Each crossing keeps a bound
in the constraints, as a maximum delay without clock latency, and its hold
check is removed.

7.2 Reset of one domain
-----------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and into the other domain through one more.
Logic takes every synchronizer output through one further register in its own
domain, because the output falls with the raw pin at any time between two
edges, and registers that took it directly could split between the old and the
new state at one edge. The partitions take the core reset as a synchronous
input. Only the synchronizer flops have an asynchronous reset. What each reset alone does at
the ports is given in the polypore-ECMP interface, section 2.7. The design
achieves it as follows.

While the core domain is in reset the top gates ``link_ready`` with the
asynchronously asserted reset, so no link event is taken in the cycles before
the partitions see it. Requests are ignored and no result is valid. The node
sees the core reset through its synchronizer and answers every command with
NACK. Both FIFOs are flushed, and a command that had been accepted is lost
without a response. A response whose RSP header has left is sent whole first,
so the response FIFO's read side is cleared after the fill. After the release the tables are initialized (section
5.6) and every next hop is live, so the ring master must rebuild the groups
and rewrite the liveness of next hops whose links are down.

While the ring domain is in reset ``ring_out_frame`` and ``ring_out_data`` are
0 and the node forgets its number. Lookups and link events go on. The response
FIFO is flushed and the command FIFO is kept. A command that was already in the
command FIFO completes and changes the tables, and the node drops its
response, since it has no command outstanding. New commands are refused until
that command has left the command FIFO, so no later command is answered out of
turn.

Each reset is tested alone in mid-traffic, with an access in the first cycle
after it ends.

8 Clocks
========

The design has two clocks, asynchronous to each other. The following table
gives them in both modes.

============  ==============  ==============  =========================  ===========
Clock         func            shift           Uncertainty (setup, hold)  Pin side
============  ==============  ==============  =========================  ===========
core_clk      1.0 GHz         100 MHz         30 ps, 10 ps               west
ring_clk      250 MHz         100 MHz         120 ps, 10 ps              south
============  ==============  ==============  =========================  ===========

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and 10% on the SRAMs, which have a typical view only.

The insertion delay from ``core_clk`` to any register is at most 595 ps. It is
shared as about 300 ps in the top, from the pin to a partition's clock pin,
and 250 ps inside the partition, which leaves 45 ps of margin. The skew over all
registers of all levels is at most 100 ps, counted in flat timing.
``core_clk`` enters at the west edge beside channel B, and its trunk runs east
along channel B to a hub where channel B meets the column channel, about 31 um
from the die's centre. The lanes' clock pins lie on their inner edges, in the
middle SRAM channel, so each lane's branch runs at most about 75 um along
channel B from the hub; the maintenance partition's branch runs north through
the column channel. The top's own register groups are fed from the hub. SRAM
clock pins are hung on the register tree after clock tree synthesis. ``ring_clk`` enters at the south
edge beside the ring pins and serves only the south band.

9 Floorplan
===========

9.1 Rows
--------

In ASAP7 M7 runs vertically, and a partition uses M1 to M6. Over a partition
the top can therefore route only north and south, on the two thirds of M7
that the chip leaves to the block. Nets that run east and west use the top's
own regions and channels. The die is built of rows from south to north, as
the following table gives, with a west strip 30 um wide over its full height.

=============  ==========  ==================================================================
Row            Height      Contents
=============  ==========  ==================================================================
South band     45 um       ring node, crossings, dispatcher, feed of lane 3, results of lanes 2 and 3
Lane row 2     135 um      u_lane2 (west) and u_lane3 (east), mirrored in y, outer edge south
Channel B      12 um       clock trunk and hub, broadcast and result registers of lanes 2 and 3
Lane row 1     135 um      u_lane0 (west) and u_lane1 (east), R0, outer edge north
Channel A      12 um       feed of lane 1, results of lanes 0 and 1, broadcast to lanes 0 and 1
North row      87.5 um     u_maint (west, 217 um wide), north-east region (37 um wide)
=============  ==========  ==================================================================

The west strip holds the request input registers beside their pins and the
profile table at mid-height. The request pins of lanes 0 and 1 lie beside lane
row 1, and those of lanes 2 and 3 beside lane row 2, so no request runs the
height of the strip. A column channel 12 um wide separates the west and east
lanes. Lanes 0 and 2 take their request straight from the strip. Lane 1 is fed
through channel A and the north end of the column channel, and lane 3 through
the south band and its south end. The north-east region holds the result
output registers, the delay registers of lanes 0 and 1 and the status
counters. The ring node, the crossings and the dispatcher sit in the middle of
the south band, beside the ring pins.

A lane takes its request on its west edge near its outer edge. Its five SRAMs
stand in a row along its inner edge, beside channel B, each with a channel of
7 um on its west side for its 267 signal pins (M4, west edge, 0.288 um
apart) and the hold buffers of its inputs. The channel's own vertical tracks
(194 on M3 and 145 on M5) would be 98.5% used at 80% routable. The SRAM
obstructs only M1 to M4, so the pins' nets also step east on M6 and run on
the 348 M5 tracks over the SRAM; channel and SRAM together are 49% used. Its clock pin is on its inner edge, in the
middle SRAM channel, facing channel B and the top's clock hub (section 8).
Its other pins (result, broadcast, reset, scan) are on its outer edge. The maintenance partition holds its seven
SRAMs in a row, the two 256x64 stacked in one column, the upper one mirrored
(MX) so that no pin lies within 0.3 um of the joint. Its link pins lie on
its west edge at the north end, beside the top's link ports above the west
strip (section 9.5), and its other pins face channel A, with the command and
response pins east of the column channel. Its broadcast pins lie above those of lanes 0 and
1. The broadcast to lanes 2 and 3 runs down over the lanes on M7, and so do the
commands and responses between the south band and the maintenance partition,
with buffers in channel B. No unbuffered top net over a partition is longer
than about 330 um.

9.2 Outline
-----------

Utilization counts cells, taps and macros over the core area. The first
outline was estimated at 0.12 um2 a cell (a lane of 121 x 146 um and a die of
284 x 426 um), before any synthesis.

The outlines were first sized from the first synthesis with 9.72 um SRAM
channels (run place-1): the lane at 133.38 x 126.36 um and the die at
309.852 x 464.670 um (143,979 um2). With lanes at half their estimated size,
the 1.5 outline then left a south band of 99 um, mostly empty. The lane's
channels were therefore cut to 7 um, which the routed lane of the sixth pass
supports: its channels held at most 22% of their area in cells, with the
SRAM inputs' hold buffers within 5 um of the SRAM (run signoff-lane-9). Its
SRAM row then needs 118.8 um (five columns of 7.02 um of channel and
16.72 um of SRAM, each snapped to the site grid).

The floorplan script takes each partition's scan netlist cell area, adds the
growth still to come (25% in the lane, 27% in the maintenance partition,
measured on the routed partitions) and the SRAM area, and divides by the
utilization target. The lane's height is that area over its SRAM row's
width, rounded down to 2.16 um (8 rows, 0.8 points of utilization), and its
width takes up the rest in steps of one site, so that the routed lane lands
within half a point of 54%. The maintenance partition's height is its SRAM
row with its keep-outs, and its width the rest of its area, at most the room
between the west strip and a north-east region of 30 um. The top's width is
the strip, two lanes and the column channel, and its height 1.5 times that.
The following table gives the result of the seventh pass (runs pass7-parts
and pass7-top).

=====================  ====================  ====================  ====================
Figure                 ecmp_lane             ecmp_maint            ecmp_top
=====================  ====================  ====================  ====================
Cell area with scan    1,321 um2             1,164 um2             not sized by area
SRAM area              7,022 um2             8,427 um2             none
Core                   119.988 x 133.920 um  216.324 x 86.400 um   284.148 x 426.600 um
Die                    121.068 x 135.000 um  217.404 x 87.480 um   285.228 x 427.680 um
Die area               16,344 um2            19,018 um2            121,986 um2 (goal 125,000)
=====================  ====================  ====================  ====================

The die is 1.4994 times as tall as it is wide. The rows take 381.5 um of the
core's 426.6 um, so the south band is 45.1 um tall. The north row holds the
maintenance partition (217.4 um) and leaves 36.7 um to the north-east region
(run pass7-top, floorplan stage).

The top's own cells (about 2,800 um2 with scan at synthesis) spread over the
west strip (12,798 um2), the south band (11,467 um2), channels A and B
(6,099 um2), the column channel (3,240 um2) and the north-east region
(3,213 um2), 36,817 um2 in all, and the top has no utilization target.

9.3 Pins
--------

The following table gives the pin sides in both revisions. Port widths are
those of the polypore-ECMP interface, section 2.

============================  ==================================  ==================================
Ports                         Revision A                          Revision B
============================  ==================================  ==================================
req_*, core_clk, core_rst_n   west                                west
res_*                         east, at the north-east region      north, above the north-east region
link_*                        north, west half                    north, west half
ring_*, ring_clk, ring_rst_n  south                               south
scan_*, test_mode             south                               south
============================  ==================================  ==================================

The 672 request pins of lanes 0 and 1 lie in the 135 um beside lane row 1, one
pin in 0.20 um, which is every fourth M4 track. In revision A the 136 result
pins may stand anywhere on the east edge beside the north row (87.5 um); the
pin placer packs them two M4 tracks apart into about 13 um at the height of
the result registers (run handoff-1). In revision B they stand on the north edge of the north-east
region, which is 37.3 um long between the maintenance partition and the east
edge, with 776 M5 tracks, so one pin in 0.27 um (5.7 tracks). The maintenance
partition ends 0.54 um below the north edge, so no result net can run along
the edge above it.

9.4 Channel tracks
------------------

A channel's capacity is counted from the platform's tracks. M2 has seven
tracks in each 0.27 um row, one over the supply rail, so 6 are free. M4 has a
pitch of 0.048 um and M6 of 0.064 um, both horizontal. The vertical layers M3,
M5 and M7 have pitches of 0.036, 0.048 and 0.064 um, and the top gets two
thirds of M7. Of these tracks 80% is taken as routable, the rest going to pin
access of the channel's own cells, power straps and detours. In the south
band, which holds the ring node, the crossings and the dispatcher, M2 is taken
at 50%. The following table gives the capacity of each cut.

==========================  ======================================================  ==========
Cut                         Tracks                                                  Routable
==========================  ======================================================  ==========
12 um, horizontal           M2 12/0.27 x 6 = 266, M4 250, M6 187                    563
12 um, vertical (column)    M3 333, M5 250, M7 187 x 2/3 = 125                      566
South band, 45 um           M2 501 (at 50%), M4 752, M6 564                         1,817
==========================  ======================================================  ==========

Every net that crosses a cut is counted. A request feed is 372 bits, a result
34 bits a lane, a broadcast 18 bits a lane and the commands and responses 36
bits. A clock branch with double width and spacing takes 3 tracks. Nets that
cross a lane row north to south do so on M7 and cross no channel cut. Lane 1's
feed comes in two halves by pin height, the upper through channel A and the
lower through channel B and up the column channel (section 9.5). The following
table gives the loaded cuts of the seventh pass's outline.

================================  =====================================================  ======  =====
Cut                               Nets                                                   Tracks  Use
================================  =====================================================  ======  =====
Channel A, west of the column     upper half of lane 1's feed 186, clock of lanes 0      202     36%
                                  and 1 6, resets 2, scan chains 4, scan_en and
                                  test_mode 2, upd_slot and init_done 2
Channel A, east of the column     results of lanes 0 and 1 68, broadcast to lane 1 18,   95      17%
                                  clock 6, reset and scan of u_maint 3
Channel B, west of the column     lower half of lane 1's feed 186, clock trunk 3         189     34%
Column channel, north end         upper half of lane 1's feed 186, clock of lane 1 6     192     34%
Column channel, south end         feed of lane 3 372, clock of lane 3 6                  378     67%
South band, west of the column    feed of lane 3 372, result of lane 2 34, clock of      498     27%
                                  lanes 2 and 3 6, resets 2, profile write and read 84
================================  =====================================================  ======  =====

Resets, scan and the slot nets are counted where they would run if they were
brought from the west strip, which is the worst case. The profile path runs
from the dispatcher to the profile table in the strip. The commands,
responses, counter reads and the broadcast to lanes 2 and 3 cross the lane
rows on M7. Channel A's west cut would take the command and response pins of
the maintenance partition and its reset and scan (39 wires) if they were west
of the column channel, so they are placed east of it. With the plan's first
140-bit broadcast bus, the two buses to lanes 0 and 1 would have added up to
280 wires to channel A, which the serial broadcast of 18 wires a lane avoids.

These counts are estimates. ``make check-channels`` counts the nets that cross
each cut on the top's global route, repair buffers, hold buffers and detours
included, and fails where they exceed the routable tracks.

9.5 What the top's global route changed
---------------------------------------

Probes of the global router on the top's clock-tree database (runs
grt-top-probe-5 to grt-top-probe-9) changed three parts of this plan:

1. The global router blocks its top routing layer over a block that
   obstructs the layer below, so with M7 on top it gave M7 no capacity over
   a partition. The top's global routes run to M8 at zero capacity, which
   leaves M7 over a lane 4.82 of its 5.94 tracks a gcell (run m7-diag-1).
   Nets cross the lane rows north to south on M7 as planned; only nets that
   would cross a partition east to west are buffered at the corners of a
   detour through the channels.
2. Channel A at the column channel and the column channel below it each
   carried about 500 nets in the probe, against about 570 routable tracks,
   since the repair buffers' nets and the detoured nets join the feed of
   lane 1 there. The lower half of lane 1's feed, by pin height, comes
   through channel B and up the column channel instead.
3. The top has no rows above the maintenance partition, so its link pins on
   the partition's north edge could be reached only along the die's edge
   over the partition. The link pins are on the partition's west edge at its
   north end, and the top's link ports on the north edge above the west
   strip, which keeps them on the north edge's west half.

9.6 Slew into partition pins
----------------------------

A partition's timing views give its input pins scalar setup and hold
values and no transition limit: each partition was closed with its inputs
driven by a BUFx4, so the views hold only for an edge near that one. The
top therefore holds the slew at every partition data input pin to 150 ps
at SS, half the kit's 320 ps limit, by a mend after its timing ECO: the
pin's driver is sized up while that lowers the slew and keeps hold, and a
net whose pins stay over 250 ps gets a repeater before its loads. The
update bus to lanes 2 and 3 reaches the pins on the lanes' south edges from
the row channel, about 150 um down the column channel and along the south
strip, and takes its repeaters at the column channel's south mouth. Pins
that stay between 150 and 250 ps are listed by the mend; flat timing holds
every pin of every level to its slew limit.

A view's setup value at an input pin is also taken with an ideal edge at
the pin and credits the partition's own clock with its late arrival at
the register. The top therefore holds its paths into partition input pins
to 50 ps of setup slack more than its other paths: the mend's second round
gives the partitions' clock pins 50 ps more setup uncertainty and sizes up
the cells of the paths that then miss. On the tenth pass, before this
margin, flat timing read the two worst such paths 38.2 and 41.5 ps worse
than the top did.

10 Power
========

The partitions have M1 and M2 rails under each row and straps on M5
(vertical) and M6 (horizontal), with their supply pins on M6. The top uses the
same grid in its own regions and adds vertical M7 straps over the whole die,
which join the partitions' M6 pins. The M7 straps keep off the tracks that the
chip takes, every third M7 track over the whole outline.

The static IR drop is at most 2% per rail. It is shared as 1.4% for the top
and 0.6% inside each partition, since the two drops add. At the typical
supply of 0.7 V these are 9.8 mV and 4.2 mV. The IR analysis takes 3 mW for
each 256x128 and 2 mW for each 256x64.

The following table estimates the total power at 1.0 GHz and 0.7 V. The
flop count is that of section 11, and the activity is the fraction of nodes
that charge in a cycle with random keys on all four lanes.

=====================  =========================================================  ==========
Part                   Arithmetic                                                 Estimate
=====================  =========================================================  ==========
SRAMs                  25 x 3 mW + 2 x 2 mW                                       79 mW
Clock                  11,000 flops x 2 fF x (0.7 V)^2 x 1 GHz                    11 mW
Logic                  116,000 cells x 1 fF x 0.2 x (0.7 V)^2 x 1 GHz             11 mW
Leakage                116,000 cells x about 2 nW at the typical corner           0.2 mW
Total                                                                             about 100 mW
=====================  =========================================================  ==========

That is about 140 mA at 0.7 V, or 0.83 W/mm2 over the die. A lane draws
about 5 x 3 + 4 = 19 mW, 27 mA, so its 4.2 mV leave about 0.15 ohm from its
M6 pins to the farthest cell. These are estimates, to be replaced by the
power of the workload run on the routed design. The leakage figure takes
0.5 nW for an LVT and 5 nW for an SLVT inverter from the typical Liberty, with
at most 32% SLVT cells.

11 Test
=======

Scan is full. Every flop is an ASAP7 SDFH scan flop, which has only an
inverted output, so every chain inverts. Every clock gate is an ICG cell behind
``ecmp_clock_gate``, whose SE pin is driven from ``scan_en``, so every gate is
open during shift. In shift mode ``scan_en`` and ``test_mode`` are held at 1
and both clocks run at 100 MHz. No chain mixes clocks.

There are eight chains, as the polypore-ECMP interface, section 8 gives. Each
partition declares its scan ports in its RTL, and its chain is stitched by
location in the flow and brought to the top's pins unchanged. The top adds two
core_clk chains and one ring_clk chain. No chain ends on the first stage of a
synchronizer, and the synchronizer flops with an asynchronous reset are kept
out of the chains, since no ASAP7 scan flop has one.

The flop counts below are estimates from the pipeline widths.

=====================  ==========================================================  ========
Level                  Arithmetic                                                  Flops
=====================  ==========================================================  ========
ecmp_lane              372 input, 368 normalized key, 140 CRC to result stages,    1,100
                       150 broadcast receiver, 34 output
ecmp_maint             2 x 176 command and response, 148 broadcast, 60 link        1,000
                       queue, 256 read words, 184 sequencer and summary
ecmp_top               4 x 336 + 4 x 372 request, 16 x 39 profiles,                5,300
                       12 x 34 results, 24 x 16 counters, 1,000 ring
Design                 4 x 1,100 + 1,000 + 5,300                                   about 11,000
=====================  ==========================================================  ========

About 500 of the top's flops are on ``ring_clk``, so each of the two top
core_clk chains holds about (5,300 - 500) / 2 = 2,400 flops. That is the
longest chain, and one load takes about 24 us at 100 MHz (estimate).

12 Port timing
==============

Port budgets count from the mean clock arrival at the port registers. The chip
supplies the block's ``core_clk`` with its insertion delay accounted for, so
its launching and capturing registers are clocked at the same time as the
block's port registers. The constraints express this by referring every port
delay to that mean arrival. The time left inside the block for a port path is
the period less the external delay and the setup uncertainty. The following
table gives it for each interface.

=====================  ==================  ============================  ============================
Path                   External delay      Revision A                    Revision B
=====================  ==================  ============================  ============================
Request in             400 ps, B 520 ps    1000 - 400 - 30 = 570 ps      1000 - 520 - 30 = 450 ps
Result out             380 ps, B 500 ps    1000 - 380 - 30 = 590 ps      1000 - 500 - 30 = 470 ps
req_hold out           380 ps              1000 - 380 - 30 = 590 ps      590 ps
Link in and out        450 ps              1000 - 450 - 30 = 520 ps      520 ps
Ring in and out        1.6 ns              4000 - 1600 - 120 = 2280 ps   2280 ps
=====================  ==================  ============================  ============================

A request budget covers the wire and buffer from the pin and the setup of a
request input register, which has no logic in front. A result budget covers
the clock-to-output of a result output register and the wire to the pin. Had
the budgets counted from the clock pin, the 595 ps insertion delay would come
out of each, and revision B's result path would have 470 - 595 = -125 ps.

The budgets hold only while each port register is clocked near that mean.
Sign-off allows a port register 5% of the period (50 ps) either side of the
mean arrival of all the clock's registers, at every corner. The top's tree
pads its taps with delay buffers to balance them at SS, but a branch whose
trunk runs on long wires keeps its wire delay at FF while its cells get
faster, and comes late there. The timing ECO therefore takes delay buffers
out of the chain above each tap whose port registers come more than 40 ps
after the mean at some corner, one at a time, as long as none of them comes
more than 40 ps before it at any corner.

13 Chip-floorplan ECO
=====================

Revision B of the chip moves the next-hop consumer and the L3 stage's launch
registers. For the block this moves the result pins to the east half of the
north edge, above the north-east region, with a 500 ps output delay, and
tightens the request input delay to 520 ps. Both revisions are delivered.

The ECO is a script on the routed revision A database. The clock tree cells
and both partitions stay frozen, and at most 5% of the top's instances are
added, moved or removed. The routed third pass holds 29,513 instances besides
fill and taps, so the limit is about 1,470 there. Revision A is built to keep
the change small. The request input registers have no logic in front, and the
result output registers already sit in the north-east region with their own
clock leaves.

The result paths keep about 300 ps of their 470 ps on revision A (third pass,
extracted), so the ECO only moves the result pins and routes the result nets
again. The request paths are the tight ones. Their registers are clocked
about 90 ps before the ports' reference at SS and about 70 ps after it at FF,
so each request input carries hold buffers for FF, and these cost two to
three times their delay at SS. With 520 ps outside, 179 request inputs of the
third pass miss setup at SS, by up to 63.5 ps. On each of them the ECO swaps
the hold buffers for the smallest of the kit's hold buffers that keeps hold
at TT and FF. A smaller hold buffer is narrower, so no cell moves. The timing
ECO of revision A then runs with the revision B budgets. No register is
cloned or moved, so no flop joins a clock leaf or a scan chain.

The ECO netlist is proved equivalent to the frozen RTL, and revision B has its
own sign-off configuration with the same limits, its own port budgets, and
the clock tree, ports, logic and outline held to revision A's routed top.

14 Verification
===============

A Python reference model follows this specification and the polypore-ECMP
interface. The self-checking top-level testbench is written from them, drives
all four lanes and the ring, and tests the partitions where they stand. Its
workload run sustains four lookups per cycle in 15 of 16 cycles while updates
run, and prints ``FIGURE lookups_per_us`` (3,750 at 1.0 GHz) and
``FIGURE latency_cycles`` (10). Other runs test each reset alone, every status
code, replacement, defragmentation and enumeration. The update protocol is
model-checked in Murphi (``make model``) with two groups, four blocks and two
next hops, covering the sequencer, replacement, defragmentation, delete and
lookups in flight. The faults found in review and the runs that cover them
are listed in the polypore-ECMP design review.
