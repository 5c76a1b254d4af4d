.. ===========================================================================
.. integration.rst -- chip integration of ecmp_top
.. ===========================================================================

==================================
polypore-ECMP chip integration
==================================

1 Design and hand-off views
===========================

``ecmp_top`` resolves an ECMP next-hop group to one next hop for four request
lanes in every cycle at 1.0 GHz, in ASAP7. It holds four lane partitions
(``u_lane0`` to ``u_lane3``) and one maintenance partition (``u_maint``) as
hardened macros, 27 SRAMs in all, and its own logic in the strips and
channels between them. A request is answered exactly 10 cycles after it is
sampled (polypore-ECMP interface, section 2.3). Tables are changed over a
16-bit register ring at 250 MHz and written into the lanes in the update slot,
one cycle in every 16. The chip carries two instances, one for each half of
the switch, and each is a separate ring node with its own update slot.

Two revisions are delivered. Revision A has its result pins on the east edge.
Revision B, for the chip floorplan that moves the next-hop consumer and the L3
stage's launch registers, has them on the north edge with a 500 ps output
budget and a 520 ps request budget. Revision B is made by an ECO on the routed
revision A top and keeps its clock tree, partitions, ports and outline
(polypore-ECMP specification, section 13).

``make handoff`` writes the views of both revisions from their final
databases, revision A to ``build/handoff/ecmp_top`` and revision B to
``build/handoff/ecmp_top_revb``. Every file is named ``ecmp_top.*`` in both
folders. The views were written by run handoff-5 from the final databases
of run clean-3 (revision A, signed off in run signoff-top-11) and run revb-10
(revision B). The following table gives each view and its use.

========================  ==========================================================================
View                      Use
========================  ==========================================================================
``ecmp_top.gds``          layout with both partitions merged, for the chip's stream-out, DRC and LVS
``ecmp_top.lef``          abstract for chip placement and routing: M1 to M6 blocked over the
                          whole outline, M7 blocked shape by shape so that the chip's tracks
                          stay free, signal pins on M4 and M5, supply pins on M7
``ecmp_top.SS.lib``       timing model at SS (0.63 V, 100 C), functional mode, for chip setup
``ecmp_top.TT.lib``       timing model at TT, functional mode
``ecmp_top.FF.lib``       timing model at FF, functional mode, for chip hold
``ecmp_top.v``            final netlist of the top without fillers, the partitions as instances
``ecmp_top.spef``         extracted parasitics of the top, one file for every corner
``ecmp_top.func.sdc``     functional constraints (in revision B, the revision A file followed
                          by the revision B budgets)
``ecmp_top.shift.sdc``    scan shift constraints
``views.txt``             the database and files that each view was made from, with checksums
========================  ==========================================================================

The timing models carry the clock insertion delay inside every arc and leave
out the port driver of the functional constraints. No shift-mode model is
written. The kit has one set of extraction rules, so one SPEF serves SS, TT and
FF. The netlist holds the top only, and the partitions' own netlists and
parasitics stay in their final builds and are not copied to the hand-off. Both
SDC files source the sign-off command's SDC procedures for
``at_mean_arrival`` (section 4), so a chip flow that reads them needs those
procedures. The GDS and the
netlist are copies of the final stage's files, and neither has been through
DRC or LVS (section 7).

The models' clock tree paths are not the registers' insertion delay. For
``core_clk`` the revision A models give a minimum clock tree path of 286.5 ps
and a maximum of 520.2 ps at SS, and 259.4 ps and 233.0 ps at FF, all rise
(run handoff-5). The revision B models give the same figures to 0.1 ps. At
FF the minimum is therefore above the maximum. A probe of revision A (run
probe-s14b, one session on the final database of run clean-3 with its
parasitics, the clocks propagated without port driver or derates, and
``report_clock_latency``) gave the SS figures exactly. The SS minimum is the
latency to the maintenance partition's clock pin, before the partition's
131.3 ps inside, and the SS maximum the latency to the top register
``u_result.stage_next_hop[28]_reg``. The probe's FF figures did not match
the FF models, so the FF figures have not been traced to their sinks for
this layout. A chip flow that takes the models' clock tree paths for the
block's latency should use the figures of section 3 instead.

2 Outline and pins
==================

2.1 Outline
-----------

The top has a die of 285.228 x 427.680 um (121,986 um2, height 1.4994 times
the width) and a core of 284.148 x 426.600 um (polypore-ECMP specification,
section 9.2), as sign-off read it in run signoff-top-11 and as both
abstracts of run handoff-5 give it. Both revisions have the same outline.
The die area goal of the top is 125,000 um2 at most, with height over width
between 1.49 and 1.51.

2.2 Pin sides and layers
------------------------

Signal pins on the west and east edges are on M4, which runs horizontally,
and those on the north and south edges on M5, which runs vertically. Each pin
is 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5. The supply pins ``VDD``
and ``VSS`` are the top's M7 straps (section 5.2). The following table gives
the pin sides and their span along the edge, read from the abstracts of run
handoff-5 (pin centres from the die's south-west corner). Only the result
pins differ between the revisions.

==================================  ===========  ====================
Ports                               Edge, layer  Span (um)
==================================  ===========  ====================
``req_*`` inputs (1,344)            west, M4     y 80.99 to 292.28
``req_hold``                        west, M4     y 192.54
``core_clk``                        west, M4     y 192.35
``core_rst_n``                      west, M4     y 192.44
``res_*`` (136), revision A         east, M4     y 339.52 to 352.48
``res_*`` (136), revision B         north, M5    x 249.80 to 284.56
``link_*`` (17)                     north, M5    x 28.00 to 29.53
``ring_in_*``, ``ring_out_*`` (34)  south, M5    x 140.99 to 144.54
``ring_clk``                        south, M5    x 140.60
``ring_rst_n``                      south, M5    x 140.80
``scan_en``, ``test_mode``          south, M5    x 96.73 and 96.83
``scan_in`` (8)                     south, M5    x 31.26 to 283.84
``scan_out`` (8)                    south, M5    x 89.15 to 222.20
==================================  ===========  ====================

In revision A the result pins stand on the east edge of the north-east region,
at its south end beside channel A. In revision B they stand on the north edge
above the north-east region, east of the maintenance partition. Both
abstracts passed the project's abstract check in run handoff-5, which holds
every signal pin to its side and every chip M7 track free.

The abstracts were checked in the R0 orientation only. The chip's M7 tracks
are counted from the block's west edge (section 5.1), so an instance that is
mirrored about the y axis (MY or R180) puts them over the block's own M7
tracks and its straps, and it also swaps the west and east pin sides.
Mirroring about the x axis (MX) keeps every M7 track in place. No run has
covered an orientation other than R0.

3 Clocks
========

3.1 Clock pins
--------------

The block has two clocks, asynchronous to each other. The following table
gives them (polypore-ECMP specification, section 8).

============  ==========  ===========  ============================  ======
Clock         Functional  Scan shift   Uncertainty (setup, hold)     Pin
============  ==========  ===========  ============================  ======
core_clk      1.0 GHz     100 MHz      30 ps, 10 ps                  west
ring_clk      250 MHz     100 MHz      120 ps, 10 ps                 south
============  ==========  ===========  ============================  ======

``core_clk`` feeds a trunk from its west-edge pin to a hub in channel B, and
from there the partitions' clock pins and the top's register groups, each
branch padded toward the latest. ``ring_clk`` serves only the south band.
The insertion delay target is 595 ps from ``core_clk`` to any register of any
level, with 100 ps of skew. Flat timing reads the 9,776 registers of all
levels 403.9 to 554.8 ps after the ``core_clk`` pin at SS, with 79.1 ps of
skew, and 87.7 ps of skew at FF (run flat-11). Both targets are met.

3.2 Insertion delay to the port registers
-----------------------------------------

The port registers are the registers that the input ports feed and those that
drive the output ports, found as the endpoints of each input's fanout and the
startpoints of each output's fanin. Their clock arrival was measured in run
integ-4 (``make port-arrivals``, ``scripts/port_arrivals.tcl``) on the final
databases of both revisions (runs clean-3 and revb-10) with their extracted
parasitics. Each corner was read in a session of its own, the parasitics
before the functional constraints, with the clock tree taken as built and
the clocks propagated. These are flow measurements.

A register's arrival is taken midway between its early and its late arrival,
as the constraints' reference takes it. The following table gives the mean,
earliest and latest of these arrivals in revision A, in ps from the clock
pin.

=====================================  =====  =======  ========  ======  =======  ========  ======
Registers                              Count  SS mean  earliest  latest  FF mean  earliest  latest
=====================================  =====  =======  ========  ======  =======  ========  ======
core_clk, request inputs               1,344  457.8    441.7     481.7   278.9    267.8     291.6
core_clk, ``req_hold``                 1      480.2                      277.9
core_clk, result outputs               136    454.3    449.7     464.8   328.3    324.2     331.5
core_clk, ``link_ready`` (reset)       1      490.1                      309.2
core_clk, all functional ports         1,482  457.5    441.7     490.1   283.5    267.8     331.5
core_clk, reference (all 4,532)               470.2                      293.0
ring_clk, ring inputs                  395    280.9    269.4     312.1   201.1    163.9     223.7
ring_clk, ring outputs                 17     296.8    286.1     299.6   200.7    163.9     203.7
ring_clk, reference (all 412)                 281.6                      201.5
=====================================  =====  =======  ========  ======  =======  ========  ======

Revision B keeps the clock tree. Its result output registers read 455.9 ps
(450.9 to 465.5) at SS and 329.3 ps (325.0 to 332.2) at FF, so all its
functional port registers read 457.6 ps at SS and 283.6 ps (267.8 to 332.2)
at FF. Its references are 470.3 ps (core_clk) and 281.7 ps (ring_clk) at SS,
and 293.1 ps (core_clk) at FF. Every other figure of the table is the same
in revision B. At TT the references are 356.8 ps (core_clk) and 228.6 ps
(ring_clk) in both revisions.

The ring inputs reach 395 registers, the 17 ring output registers among them,
because the node compares and stores each word as it passes. The ``link_ready``
register is the core reset synchronizer, whose output gates the ready. With
the 5% OCV derates the functional core_clk port registers of revision A span
410.2 to 525.5 ps at SS and 250.3 to 357.1 ps at FF, and the ring_clk port
registers 247.7 to 335.5 ps at SS and 153.0 to 240.1 ps at FF (run integ-4).
At FF the result output registers are 31.2 to 38.5 ps after the core_clk
mean. Sign-off holds every port register to 50 ps of the mean. The farthest
is 28.6 ps after it at SS (``u_counters.count[275]_reg``) and 42.9 ps after
it at FF (``u_result.stage_next_hop[36]_reg``, run signoff-top-11).

The link inputs are registered inside the maintenance partition. Its clock
pin sees ``core_clk`` 278.7 to 328.4 ps after the block's pin at SS and
211.5 to 248.9 ps at FF, early and late (run integ-4). The partition's own
tree adds 131.3 to 189.9 ps at SS and 86.0 to 132.5 ps at FF (rise), as its
timing views of run clean-3 give it, and flat timing puts its registers at
406.0 to 506.0 ps at SS (run flat-11). The chip reaches them only through
the block's timing model, whose arcs include all of this.

4 Port budgets
==============

Every input and output delay counts from the mean clock arrival at the
block's registers (polypore-ECMP interface, section 2.6). The constraints
express this with ``at_mean_arrival``, which names as the reference pin the
register whose clock arrives nearest the mean over all the top's registers of
that clock, at every corner. The partitions' registers are not in that mean.
Read one corner at a time after the parasitics, as sign-off reads them,
the constraints of revision A name ``lane_req_key[151]_reg`` at SS,
``lane_req_key[296]_reg`` at TT and ``profile_data[1]_reg`` at FF for
core_clk, and ``u_command_fifo.storage[291]_reg`` at SS and TT and
``u_command_fifo.storage[272]_reg`` at FF for ring_clk (run integ-4, the
same registers as in the constraints that sign-off wrote out in run
signoff-top-11). Revision B's name ``lane_req_key[151]_reg`` at SS,
``u_slot.phase[2]_reg`` at TT and ``u_request.profile_table[288]_reg`` at FF
for core_clk, and ``u_command_fifo.storage[291]_reg`` at SS,
``u_command_fifo.storage[213]_reg`` at TT and
``u_command_fifo.storage[272]_reg`` at FF for ring_clk (run integ-4). Flat
timing refers its budgets to the same registers as sign-off at SS and FF
(run flat-11). The constraints choose the register from the clock arrivals
at the moment they are read, so a tool that reads them before the
parasitics takes another reference.
The chip must therefore clock its launching and capturing registers for these
ports at the arrival of the reference (section 3.2), not at the block's clock
pin. Each input budget gives the time the chip takes before the block's pin,
and each output budget the time the chip needs after it.

The following table gives the budgets of the functional mode, in ps. The
minimum delay is 0 on every port, so the chip must hold every input until the
reference edge and must accept every output changing right after it. The
last column gives the time left inside the block (polypore-ECMP specification,
section 12).

==============================  =========  ==========  ==========  ========================
Ports                           Clock      Revision A  Revision B  Left in the block (A, B)
==============================  =========  ==========  ==========  ========================
Request inputs (``req_*``)      core_clk   400         520         570, 450
``req_hold`` output             core_clk   380         380         590, 590
Result outputs (``res_*``)      core_clk   380         500         590, 470
Link inputs (``link_*``)        core_clk   450         450         520, 520
``link_ready`` output           core_clk   450         450         520, 520
Ring inputs (``ring_in_*``)     ring_clk   1,600       1,600       2,280, 2,280
Ring outputs (``ring_out_*``)   ring_clk   1,600       1,600       2,280, 2,280
==============================  =========  ==========  ==========  ========================

Sign-off holds the constraints to these budgets through its port entries
(the top's locked limits, and revision B's own entries of 520 ps in and
500 ps out), and to a BUFx4_ASAP7_75t_L driver and a 5 fF load on every port.
The scan ports are held to 100 ps of their own clock in the functional mode,
only so that no path is left unconstrained. In the shift mode they get 3,000
ps in and out at the 10 ns period, and the functional ports keep their
functional budgets.

The request inputs have little hold margin. Flat timing at FF, with the
budgets referred to sign-off's reference register, gives +8.9 ps from
``req_key[640]`` into ``u_request.input_key[640]_reg``, +10.2 ps from
``req_group[22]``, +10.8 ps from ``req_group[32]`` and +11.1 ps from
``req_key[1158]`` (run probe-s14a). The same run gives +5.6 ps from
``scan_in[2]`` into ``u_lane2`` in the functional mode. Sign-off's own
report gives its ten worst hold paths at FF, all between top registers, the
worst +4.1 ps (run signoff-top-11). The chip's request data must therefore
not change before the reference edge.

5 Power grid
============

5.1 M7 tracks left to the chip
------------------------------

The chip takes every third M7 track over the whole outline for its
MAC-to-traffic-manager buses. Its tracks lie at x = 0.016 + 0.192k um from the
block's west edge, one in three of M7's 0.064 um pitch, for a wire of M7's
minimum width (0.032 um) at its minimum spacing. The block's own M7 tracks lie
at 0.080 + 0.192k and 0.144 + 0.192k um, and nothing of the block is drawn
within reach of a chip track. The chip must place each instance so that its
own M7 track grid falls on these positions. Over the block's width of
285.228 um this leaves 1,486 chip tracks, all free in both abstracts (run
handoff-5).

5.2 Supply straps
-----------------

The block's supply pins are its vertical M7 straps, one track (0.032 um) wide,
a VSS and a VDD strap in each 10.752 um of width, set at a pitch of 10.752 um
and an offset of 0.064 um and snapped to the block's own tracks. They run the
full height of the outline. In the abstracts of run handoff-5 there are 27
straps a rail, VSS centred at x = 0.656 + 10.752k um and VDD at x = 0.720 +
10.752k um, k from 0 to 26. Each strap is one pin shape along its length and
one at each end of it, 81 shapes a rail. Below M7 the block joins the
partitions' M6 supply pins and its own M5 and M6 straps.

The chip's grid must connect to every one of these straps, from above or at
their ends, since sign-off's drop assumes that each is fed along its whole
length (section 5.3).

5.3 IR drop
-----------

The static drop is at most 2% of the supply on each rail. Because the drops of
the levels add, it is shared as 1.4% for the top and 0.6% inside each
partition (polypore-ECMP specification, section 10), that is 9.8 mV and 4.2 mV
at the typical supply of 0.7 V. The following table gives the measured drops.

============  =====  ==================  ==================  ================
Level         Limit  VDD                 VSS                 Run
============  =====  ==================  ==================  ================
ecmp_top      1.4%   1.11% (7.78 mV)     1.07% (7.50 mV)     signoff-top-11
ecmp_lane     0.6%   0.561% (3.93 mV)    0.514% (3.60 mV)    clean-3
ecmp_maint    0.6%   0.515% (3.61 mV)    0.539% (3.78 mV)    clean-3
============  =====  ==================  ==================  ================

The worst sum of the top and a partition is 1.67% on VDD, with a lane, and
1.61% on VSS, with the maintenance partition. Sign-off computed the drop at
the power of the testbench's workload run on the final netlist, 221.5 mW at
TT for the top with its partitions (run signoff-top-11). The lane's own
sign-off reads 37.0 mW and the maintenance partition's 40.6 mW (run
clean-3). The partitions' figures are estimates, because their SRAM power is
only what the SRAM models state.

The top's sign-off configuration names no source points, so sign-off fed each
rail with ideal supplies over all its 81 M7 pin shapes (run signoff-top-11),
and each partition likewise over its M6 pins. The chip's bump positions have
not been given to sign-off. A grid that reaches the straps at fewer points
will give the block a larger drop than these figures, and that drop has not
been measured.

6 Resets, test, ring and update slot
====================================

6.1 Resets
----------

Each domain has an active-low reset, ``core_rst_n`` on the west edge and
``ring_rst_n`` on the south edge. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain, so its clock must
run for the release to take effect. Logic takes each synchronizer output one
register stage later. The polypore-ECMP interface, section 2.7, sets no order
between the two resets and gives what a reset of either domain alone does at
the pins. The following table gives the timing at the pins, in edges of the
clock named, counted from the change of the pin.

=========================  ==============================================================
Event                      At the pins
=========================  ==============================================================
``core_rst_n`` falls       ``link_ready`` 0 at once, ``res_valid`` and ``req_hold`` 0
                           within 2 core edges
``core_rst_n`` falls       CMD headers for the node NACKed from the 2nd ring edge; a command
                           ACKed before then is lost without a response unless its RSP
                           header has left, and a response already started is sent whole
``core_rst_n`` rises       requests taken from the 3rd core edge, answered NOT_READY until
                           table initialization ends; commands NACKed until 3 ring edges
                           after the partitions leave reset, or 4 after a ring reset that
                           ended while the core domain was in reset, or while the node
                           still waits for the dropped response of a command from before
                           a ring reset
``ring_rst_n`` falls       ``ring_out_data`` and ``ring_out_frame`` 0 from the 2nd ring edge,
                           the node forgets its number; a command whose 11th payload word
                           is taken at the 2nd ring edge or earlier is carried out, its
                           response dropped
``ring_rst_n`` rises       words taken and forwarded from the 4th ring edge,
                           ``ring_out_data`` and ``ring_out_frame`` 0 until then
=========================  ==============================================================

After ``core_rst_n`` is released the maintenance partition clears every table.
The four replicas take 256 update slots, 4,096 cycles or 4.1 us at 1.0 GHz
(polypore-ECMP specification, section 5.6), and the first ``READ_STATUS`` is
answered once initialization has ended. Every next hop is then live, so the
ring master must rebuild the groups and rewrite the liveness of next hops whose
links are down. A start-up that follows from this is: both clocks running,
both resets released, an ENUM slot to number the nodes (section 6.3), one
``READ_STATUS`` and its response, then the profiles, groups and liveness.

6.2 Test mode and scan chains
-----------------------------

Scan is full, with the kit's SDFH scan flops, and every clock gate opens while
``scan_en`` is 1. The design has two modes. In the functional mode
``scan_en`` and ``test_mode`` are 0, and in the shift mode the tester holds
both at 1 and runs both clocks at 100 MHz. No capture mode is constrained
apart from the functional mode. The synchronizer flops, which have an
asynchronous reset, are kept out of the chains. The following table gives the
eight chains (polypore-ECMP interface, section 8).

======  ==========================  ========  ======
Chain   Flops                       Clock     Length
======  ==========================  ========  ======
0 to 3  ``u_lane0`` to ``u_lane3``  core_clk  1,052 each
4       ``u_maint``                 core_clk  1,036
5       top                         core_clk  2,260
6       top                         core_clk  2,260
7       top                         ring_clk  400
======  ==========================  ========  ======

The lengths are those of the scan shift simulation (run scan-final-5),
which shifted a pattern through every chain and out after exactly its
length, and no chain inverts. The scan flops have an inverted output only,
so a chain with an odd number of flops would invert from ``scan_in[i]`` to
``scan_out[i]``. The tester
takes 3,000 ps on each side of a chain at the 10 ns shift period.

6.3 Ring node and enumeration
-----------------------------

Each instance holds one node of the chip's 16-bit register ring. The chip
joins ``ring_out_data`` and ``ring_out_frame`` of one node to ``ring_in_data``
and ``ring_in_frame`` of the next, on ``ring_clk``. The node registers every
word and forwards it one ring cycle later (polypore-ECMP interface, section
4.1). A node has no strap pins for its number. It leaves ring reset without a
number and takes one from payload word 1 bits 3:0 of the next ENUM slot, which
it forwards with word 1 incremented by one, so the two instances take
consecutive numbers in ring order (polypore-ECMP interface, section 4.2). A
node that has no number forwards every command unchanged. After any ring
reset the ring master must enumerate again.

6.4 ``req_hold`` and the update slot
------------------------------------

A 4-bit slot counter starts when the core domain leaves reset. ``req_hold`` is
1 in exactly one cycle of every 16, and the cycle after it is the update slot.
A request presented in the update slot is not looked up and is answered
DROPPED at the normal latency (polypore-ECMP interface, section 2.2). The L3
stage should therefore leave that cycle empty. ``req_hold`` is 0 while the
core domain is in reset. Each instance has its own counter, started by its own
core reset, so the L3 stage of each half must follow the ``req_hold`` of its
own instance. ``req_hold`` is a registered output on the west edge with the
380 ps output budget in both revisions.

7 Status
========

The design is not signed off. Every level and both revisions give
SIGNOFF PASS on the layout that the flow builds, and one project check
fails. The following table gives the verdict of each level and the run
that gave it.

=======================  ==========================================  ================
Level                    Sign-off                                    Run
=======================  ==========================================  ================
ecmp_lane                SIGNOFF PASS                                clean-3
ecmp_maint               SIGNOFF PASS                                clean-3
ecmp_top                 SIGNOFF PASS                                signoff-top-12
revision B               SIGNOFF PASS                                signoff-revb-6
=======================  ==========================================  ================

Run signoff-top-12 read the top of run clean-3 after its timing ECO and
the four rounds of its mend: 28 checks passed, with +53.3 ps of setup and
+4.1 ps of hold over the corners, no pin over its slew limit, no routing
violation and no DRC marker. Run signoff-revb-6 read revision B of the same
top (run revb-10): 29 checks passed, with +47.6 ps of setup and +5.1 ps of
hold, and no change to the frozen ports, clock tree, logic and outline.

One item is open, a row of the sign-off pending list.

=====================================================  ===========================================================
Pending row                                            Figure and run
=====================================================  ===========================================================
``check-final:ecmp_lane:utilization``                  54.54% against 54% with half a point either side
                                                       (clean-3, check-final-11)
=====================================================  ===========================================================

Flat timing passes at SS and FF (run flat-13): setup +18.0 ps at SS, hold
+9.7 ps at SS and +4.1 ps at FF, the slew limit at every pin, and the
clock targets, 554.8 ps latest and 79.1 ps of skew at SS and 87.7 ps of
skew at FF, with the port budgets referred to the registers that sign-off
names. The top holds its paths into partition input pins to 50 ps of
setup margin, since the partitions' timing views read such paths about
40 ps better than flat timing does (plan, section 9.6).

Every figure of this document is of the layout of runs clean-3 and
revb-10 (with handoff-5, integ-4, flat-11, flat-13, probe-s14a,
probe-s14b, signoff-top-11, signoff-top-12, signoff-revb-6 and
scan-final-5).

Not measured for this document: the drop with the chip's own source
points, and any instance orientation other than R0.
