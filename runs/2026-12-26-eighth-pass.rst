.. ===========================================================================
.. 2026-12-26-eighth-pass.rst -- RTL mends laid out, ECO moves
.. ===========================================================================

=============================================
Eighth pass: the mended RTL laid out again
=============================================

1 Broadcast order of WRITE_BUCKETS
==================================

WRITE_BUCKETS wrote the raw word to the master pool, scanned the group,
broadcast the written word in the scan's second pass and only then wrote and
broadcast the descriptor. When the word took the group's last live bucket,
the lanes held the down buckets under the old valid descriptor for one
update interval. The sequencer now broadcasts the descriptor with valid 0
before the word in that case (polypore-ECMP interface, section 5.4). CREATE,
DELETE, WRITE_DESC, DEFRAG and both replacement passes were read for the same
order: none of them sends a pool word of a group that it takes from valid to
valid 0. CREATE on a group whose descriptor was planted valid by WRITE_DESC
still sends its words first (listed in the README).

The bench run ``bucket_order`` gives the case: group 168 with next hop 8334,
next hop 3034 set down, then eight buckets of 3034 written, with lookups on
all four lanes in every cycle but the update slot.

==================  ======================================================
RTL                 ``bucket_order``
==================  ======================================================
commit 3beb330      BENCH FAIL: lanes 0 to 3 answer OK with next hop 0x0bda
                    for requests from edge 11017
commit 8ed2b30      BENCH PASS
==================  ======================================================

2 Resets as data in the ring node
=================================

The outputs of the reset synchronizers fell with the raw pins, at any time
between two edges, and the ring node used them as its synchronous reset and
as data. Each is now taken one register later in its own domain. A core
reset during a response's slot also cut the response short after its RSP
header and word 1; the node now sends a started response whole and clears
the response FIFO's read side after it. The edges at the pins moved by one
ring edge (interface, section 2.7).

Zero-delay simulation cannot show the first fault, since every register sees
the fall at one edge. The run ``reset_phase`` holds the node to the stated
edges at 8 phases of a ring word for each reset alone (224 falls, 128 ring
releases, 5,632 words judged). On commit 3beb330, with its edges set to that
RTL's own (1, 1, 1, 2, 3), it fails only on the responses cut short by a
core reset.

3 Function checks
=================

``signoff run --only design,bench,coverage,mutants`` on each level (run
fn-1) passed. The top read 28 of 30 mutants and 18 of 20 in control logic,
the lane 28 and 19, the maintenance partition 27 and 17; the survivors are
explained in the verification plan, section 2.

4 The lane's sign-off and the bench's clocks
============================================

The lane was built again from its committed files (run pass8-parts) and
came out as in run signoff-lane-12: +15.4 ps setup at SS, +17.5 ps hold at
FF, 54.5% utilization. Its first sign-off (run signoff-lane-13) failed one
check::

    FAIL  gatesim      20 of 22 items passed, 1023 s
          fail synth/test=reset_phase: fails from seed3, ones: BENCH FAIL at
          4856.370 ns, cycle 4856: ring reset rising 3.60 ns before E1, ...

The same failure came from the RTL with ``+verilator+rand+reset+2
+verilator+seed+3``. ``ring_clk`` could start at 1, and the initial block's
assignment of 0 at time 0 made a falling edge that the bench's ring counter
counted, so ``reset_phase`` placed its resets one edge off its slot's words.
The clocks now take 0 from their declarations, and every run passes from
seed 3 and from all ones. The second sign-off passed::

    SIGNOFF PASS ecmp_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults                          (signoff-lane-14)

5 The maintenance partition's clock slew
========================================

The maintenance partition, built on the mended sequencer (run pass8-parts,
+6.2 ps setup at SS after its ECO), failed sign-off on clock slew (run
signoff-maint-14)::

    FAIL  clocks       8 of 10 items passed, 1162 s
          fail slew/func/TT: 101.03 ps (at most 60), u_sequencer.up_field_reg/CLK;
          7 of 1036 pins over

The seven pins are one leaf of ``u_command``'s word gate. The tree builder
put its buffer at x 87.0 um, east of the column of ``u_live`` and
``u_state`` (x 68.3 to 85.0 um, the whole core's height), and its sinks at
x 48.3 to 65.7 um, west of it. The leaf net ran 115 um (M3 47.7, M4 17.6, M5
25.7, M6 20.0 um). The flow had no check of the clock slew limit. The ECO now
reads every register clock pin's slew at TT and moves a buffer that drives
pins over 60 ps to the nearest point of its sinks' box, when it stands more
than 5 um outside it::

    [INFO FLW-0100] before the ECO: 7 register clock pins over 60 ps at TT, on 1 clock nets
    [INFO FLW-0102] clkbuf_4_0__f_u_command.u_words_gate.gated_clk moved 21.2 um to the box of its sinks, at (65.8, 43.7) um
    [INFO FLW-0073] after the ECO: worst hold 12.6 ps, worst setup 5.7 ps, 0 slew or capacitance violations
    [INFO FLW-0100] after the ECO: 0 register clock pins over 60 ps at TT

The lane's routed database has no pin over the limit, so its ECO does as
before; its stage key was renewed without a new run.

6 The first top of the eighth pass
==================================

The top on the first maintenance build (run grt-top-29) left no overflow,
+30.1 ps of setup at SS, and its registers at 437.4 to 590.4 ps at SS with
81.6 ps of skew on the global route's parasitics. Its detailed route (run
route-top-9) ended with no marker after 4 iterations in 27 minutes at 12
threads (peak 18.2 GB). The ECO (run eco-top-7) read two request key inputs
of lane 3 short of setup on the extraction::

    u_lane3/req_key[87] (ecmp_lane)      1264.91 1306.51  -41.59 (VIOLATED)
    u_lane3/req_key[138] (ecmp_lane)     1164.92 1182.43  -17.51 (VIOLATED)

Each path doubled back through one buffer that an earlier stage had placed
for another topology of its net. ``place8921`` stood at y 153.1 um, 77 um
north of both its driver (y 42.1) and its load (y 75.9), and put 155 um of
wire into the path. ``detour_1_57110137`` stood 44 um south of both of its
neighbours. The ECO's first round (138 cells) and its sizing round left
-45.8 ps. Its second round now first moves each buffer or inverter of a
path short of the setup margin at SS to the nearest point of the box of its
driver and its load (FLW-0099). Run on this routed top, that step moved
those two cells and no other. The run was stopped in its second round when
the maintenance partition had to be built again (section 5).

7 The top on the mended partitions
==================================

The top was built again from its floorplan on the second maintenance build
(run grt-top-30): no overflow, +42.7 ps of setup at SS, and every channel
cut within its tracks, the fullest the south end of the column channel
(454 nets of 560, 81%). Its detailed route (run route-top-10) ended with no
marker. The ECO read the following on the extraction of that route, and
its first round took 178 cells::

    [INFO FLW-0070] before the ECO: worst hold -9.0 ps, worst setup -7.1 ps, 43 slew or capacitance violations
    [INFO FLW-0100] before the ECO: 0 register clock pins over 60 ps at TT, on 0 clock nets
    [INFO FLW-0073] after the ECO: worst hold 4.8 ps, worst setup -96.3 ps, 11 slew or capacitance violations

The first round made setup worse on a request key input of lane 3; why was
not traced. Its second round stopped at its first upsize (run eco-top-8),
since ``sta::equiv_cells`` takes two cells and tests them. The round now
takes the cells of the same family and Vt flavour. Run again (eco-top-9),
the second round moved the three buffers through which that path doubled
back, and sized up nine drivers::

    [INFO FLW-0099] detour_route_1_18614872 (BUFx4_ASAP7_75t_L) moved from (153.4, 42.7) to (153.0, 99.8) um on the path to u_lane3/req_key[68], 115.1 um of wire less
    [INFO FLW-0099] detour_1_78810401 (BUFx4_ASAP7_75t_L) moved from (158.1, 42.1) to (157.9, 99.8) um on the path to u_lane3/req_key[68], 115.8 um of wire less
    [INFO FLW-0099] place8972 (BUFx3_ASAP7_75t_L) moved from (157.8, 172.0) to (158.2, 99.9) um on the path to u_lane3/req_key[68], 144.8 um of wire less
    [INFO FLW-0073] after the ECO: worst hold 4.8 ps, worst setup 18.6 ps, 6 slew or capacitance violations
    [INFO FLW-0100] after the ECO: 0 register clock pins over 60 ps at TT

The following table compares the routed top of the sixth pass with this
one, both after their ECO on extracted parasitics (flow timing).

==============================  =====================  =====================
Figure                          sixth pass, eco-top-5  eighth pass, eco-top-9
==============================  =====================  =====================
Die                             309.852 x 464.670 um   285.228 x 427.680 um
Setup at SS                     -79.8 ps               +18.6 ps
Hold at FF                      +4.1 ps                +4.8 ps
Router markers                  48                     2 (shorts)
Slew pins at SS                 10                     6
Top's registers at SS           478.6 to 631.0 ps      429.2 to 569.5 ps
Skew at SS, FF                  not reported           76.2 ps, 106.9 ps
SLVT share                      3.3%                   3.66%
==============================  =====================  =====================

The six slew pins are inputs of detour buffers, the worst at
``detour_route_1_18614872/A`` (516.4 ps at SS against 320), one of the
cells that the second round moved; the move step does not judge the slew
that it causes. The two markers are shorts in the west strip (M6 between
``net356`` and ``req_key[977]`` at x 10.2, y 153.3 um, and M3 between
``u_request.input_key[1051]`` and ``net15511`` at x 8.7, y 152.4 um), left
after the ECO's two tear-up rounds.

``make vt-share`` on the final databases::

    VT ecmp_lane: LVT 8863, RVT 3480, SLVT 108 of 12451 cells, SLVT 0.87% (limit 32%)
    VT ecmp_maint: LVT 9647, RVT 2638, SLVT 277 of 12562 cells, SLVT 2.21% (limit 32%)
    VT ecmp_top: LVT 22444, RVT 4792, SLVT 1035 of 28271 cells, SLVT 3.66% (limit 32%)

``make check-final`` stopped at the lane's utilization (54.5%, the listed
miss), so it did not judge the maintenance partition or the top.

8 Not run
=========

The top's sign-off, flat timing, its DRC and LVS, the scan shift simulation
on the final netlists, revision B and the hand-off views were not run on
the eighth pass. CI passed on a fresh clone (runs ci-15 and ci-16, the
second at the records of this pass).
