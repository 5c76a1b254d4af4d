.. ===========================================================================
.. 2026-12-23-top-first-pass.rst -- the top's first routed database, ECO,
.. GDS and sign-off
.. ===========================================================================

==============================================================
The top's first full pass: hold buffers, detailed route, sign-off
==============================================================

1 Runs
======

The top ran from synthesis to its detailed route outside make, from a copy
of the committed flow (commit "Top: hold repair with the kit's hold
buffers", whose flow files are identical to the copy), on copies of the
partitions' final views, at 8 threads (runs cts-top-13, grt-top-18,
route-top-3). Its outputs were then taken into the build folder with keys
from make. The partitions were rebuilt from global route by make with the
changed route and ECO stages (4 threads), and their final databases,
netlists, abstracts and timing views came out byte-identical to those
before; their GDS differ only in the streams' time stamps (516 and 648
bytes) and their SPEF in the date line. Their sign-off runs of
2026-12-23 (signoff-lane-5, signoff-maint-5) were not run again. That was
a mistake for the top's levels check, which asks for a run of the
partition's own on the same GDS bytes and failed (section 8).

One weakness was found: two runs of the top's placement stage at 8
threads on byte-identical global placements gave databases that differ in
6 bytes, with identical logs, and the clock tree stage after them gave
slightly different results (worst hold at FF 1.57 and 1.65 ps). The top's
placement is therefore not bit-for-bit repeatable; the cause was not
looked for.

2 Hold buffers (run cts-top-13)
===============================

The platform's dont-use list bars every ``*xp*`` cell, and with them the
kit's hold buffers ``HB1xp67`` to ``HB4xp67``. The top's hold repair
therefore took ``BUFx2`` (RVT): 10,155 of them in run grt-top-17, 6,748 in
the 10 um column x = 10 to 20 um of the west strip, where the detailed
route did not converge (run route-top-2). On the kit's RVT Liberty, each
cell driving a ``BUFx2`` from a ``BUFx2`` (an sta run outside the
repository):

.. table::

   ==============  =========  =========  ==========  ================
   Cell            FF (ps)    SS (ps)    Area (um2)  FF ps per um2
   ==============  =========  =========  ==========  ================
   BUFx2           12.8       28.0       0.0729      176
   HB1xp67         12.8       28.2       0.0583      220
   HB2xp67         21.6       48.3       0.0729      296
   HB3xp67         31.8       71.2       0.0875      363
   HB4xp67         43.1       96.3       0.1021      422
   ==============  =========  =========  ==========  ================

The resizer takes for hold the buffer of the least leaky flavour with the
most delay per area. The top now frees the four hold buffers (RVT) around
its hold repairs only, so that slew and setup repair keep the platform's
list. The clock tree stage then gave:

.. code-block:: text

   [INFO RSZ-0046] Found 3190 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4195 hold buffers.
   [INFO FLW-0050] setup SS worst slack -26.986856
   [INFO FLW-0050] hold SS worst slack 6.099954
   [INFO FLW-0050] setup FF worst slack 290.652832
   [INFO FLW-0050] hold FF worst slack 1.653677

All 4,195 are ``HB4xp67_ASAP7_75t_R``; 1,326 of them sit in the column
x = 10 to 20 um and 2,181 in x = 0 to 10 um (against 6,748 and a few
hundred before). Cells still fill 64 to 73% of the densest 10 um bins of
the strip's west column.

3 Global route (run grt-top-18)
===============================

Both passes of the global route converged, with no overflow left (the
router wrote no congestion report), in 6 and 3 minutes of routing; the
stage took 11 minutes:

.. code-block:: text

   Total         10382279       1049786           10.11%             0 /  0 /  0
   [INFO FLW-0050] setup SS worst slack 3.533174
   [INFO FLW-0050] hold SS worst slack -15.913382
   [INFO FLW-0050] setup FF worst slack 266.513916
   [INFO FLW-0050] hold FF worst slack -31.971758

Hold is left to the ECO. On the global route's estimates the top's
registers arrive at 524.7 to 701.0 ps at SS (97.2 ps of skew), over the
595 ps limit; the estimate puts the tree's arrivals later than extraction
does.

4 Detailed route (run route-top-3)
==================================

The detailed route of grt-top-18's database, bounded at 12 iterations
(13 passes, 0 to 12), took 65 minutes on 8 threads (17.8 GB at its peak).
It converged far faster than route-top-2 did on grt-top-17, but did not
reach zero:

.. table::

   =========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===
   Iteration  0       1      2      3      4      5    6    7    8    9    10   11   12
   =========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===
   Markers    16,131  5,322  4,190  1,504  1,057  814  552  422  378  336  304  178  176
   =========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===

(route-top-2: 26,076, 13,123 and 12,254 after its first three passes.)
The stage carried the 176 markers on, as the top allows for this pass:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      6      0      2      0      1      0
   EOL                  8      0      5      0      2      0      0      0      1
   Metal Spacing        5      0     23      0      2      0      0      0      1
   Short               24      1      7      0      5      0      1      0     14
   eolKeepOut          33      0     19      0     13      0      0      0      3
   [WARNING FLW-0062] detailed route leaves 176 markers, carried on as the level allows (reports/5_2_route_drc.rpt)

162 of the 176 lie in one spot of the west strip, x = 10 to 20 um and
y = 130 to 160 um (117 of them in the 10 um bin at y = 140). A probe of
the window x = 8 to 20 um, y = 128 to 152 um found 1,658 cells on 174 of
its 288 um2 (60%): 492 hold buffers (HB4xp67), 165 input buffers, 147
buffers of the placement stage's repair and 53 profile-table registers,
beside the west-edge pins of lane 1's request keys (from y = 125 um up),
whose feeds run south through the strip to channel B. The next fix is to
spread that spot (a partial placement blockage or padding there, or the
request pins of lane 1 over a longer stretch of the edge) before the
route is run again.

5 The first ECO (run eco-top-1)
===============================

The ECO extracted route-top-3's database and found, over SS, TT and FF:

.. code-block:: text

   [INFO FLW-0070] before the ECO: worst hold -19.0 ps, worst setup -2.7 ps, 97 slew or capacitance violations
   [INFO RSZ-0038] Inserted 114 buffers in 117 nets.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   [INFO FLW-0072] 170 cells added; the wires of 341 nets are routed again
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [WARNING FLW-0077] the ECO's detailed route leaves 155 markers, carried on as the level allows (reports/5_3_eco_drc.rpt)
   [INFO FLW-0073] after the ECO: worst hold 4.6 ps, worst setup -677.5 ps, 43 slew or capacitance violations

Its route (bounded at 4 iterations) went 8,458, 747, 710, 191 and 155
markers in 19 minutes. Hold was repaired, but setup fell from -2.7 to
-677.5 ps at SS. The ten worst paths all end at lane 1's request pins,
from the strip's transport registers; on the worst, one of the nets that
the ECO routed again takes 1078 ps:

.. code-block:: text

   lane_req_mask[8]_reg/QN (SDFHx1_ASAP7_75t_L)       69.3   672.0
   place8229/Y (BUFx2_ASAP7_75t_L)        91.9 fF     66.7   738.7
   wire16797/Y (BUFx2_ASAP7_75t_L)        20.3 fF   1078.0  1816.7
   detour_1_21010558/Y (BUFx4_ASAP7_75t_L)           112.9  1929.6
   u_lane1/req_mask[2] (ecmp_lane)                          2043.5
                                                    -677.5   slack (VIOLATED)

The ECO's global route had M7 as its top layer, and the global router
takes its top layer as blocked wherever a hardened block obstructs the
layer below ("The top's global route: what blocked it, and the
fixes", section 8): the nets that
the ECO routed again could not cross the partitions on M7 and went round
them on the lower layers. The ECO now routes globally as the top's global
route stage does, one layer higher with that layer's capacity taken away,
and its detailed route keeps M7 (run eco-top-2).

6 The second ECO (run eco-top-2)
================================

With the ECO's global route one layer higher, run outside make from the
committed flow on route-top-3's database and taken into the build folder
as above, the ECO made the same repairs (114 slew buffers in 117 nets, 56
hold buffers, 341 nets routed again) and ended worse:

.. code-block:: text

   [INFO FLW-0070] before the ECO: worst hold -19.0 ps, worst setup -2.7 ps, 97 slew or capacitance violations
   [WARNING FLW-0077] the ECO's detailed route leaves 180 markers, carried on as the level allows (reports/5_3_eco_drc.rpt)
   [INFO FLW-0073] after the ECO: worst hold 2.9 ps, worst setup -1258.0 ps, 148 slew or capacitance violations

The worst paths are of the same kind, request registers of the strip to
lane 1 through a buffer that the ECO's slew repair added and one of the
top's detour buffers:

.. code-block:: text

   lane_req_key[512]_reg/QN (SDFHx1_ASAP7_75t_L)            77.7   674.0
   place8565/Y (BUFx3_ASAP7_75t_L)           40.5 fF        45.7   719.7
   wire16821/Y (BUFx2_ASAP7_75t_L)          115.1 fF       243.3   963.0
   detour_1_26410612/Y (BUFx4_ASAP7_75t_L)    5.0 fF      1547.2  2510.3
   u_lane1/req_key[192] (ecmp_lane)                               2621.7
                                                         -1258.0   slack (VIOLATED)

The layer of the ECO's global route was therefore not the cause, or not
the only one. The slew repair puts a BUFx2 on the long net to the detour
buffer and the net after it, 115 fF, is then driven by that BUFx2 with a
3.3 ns slew; the repair judged the buffer on parasitics estimated from
placement, and nothing times the new nets on their routes before the
detailed route. A probe of the same ECO without its slew repair (a copy of
the flow outside the repository, 4 threads, not taken into the build)
ended so:

.. code-block:: text

   [INFO FLW-0072] 52 cells added; the wires of 106 nets are routed again
   [WARNING FLW-0077] the ECO's detailed route leaves 182 markers, carried on as the level allows (reports/5_3_eco_drc.rpt)
   [INFO FLW-0073] after the ECO: worst hold 1.4 ps, worst setup 1.4 ps, 98 slew or capacitance violations

which confirms that the slew repair's buffers break setup, and leaves the
slew misses unrepaired.
The next fix is in the ECO's slew repair on these nets (a stronger buffer,
or timing repair on the global route's parasitics before the detailed
route), or in their placement, since they run from the strip's west
column to a detour buffer in channel B.

This is the database that the top's final stage streamed and that
sign-off judged.

7 Scan shift on the final netlists
==================================

The scan shift simulation of the final netlists first failed on the
top's own chains: chains 5 and 6 came out 1 and 6 cycles early. The kit's
flop models switch their outputs with no delay, and a flop whose clock
passes more of the top's padding buffers than its neighbour's took the
neighbour's new value in the same time step. The simulation now uses a
copy of the models, made in the build folder, that gives every flop and
latch output 100 ps; every chain of every level then shifts its full
length and both faulted lane copies fail:

.. code-block:: text

   top_own: SCAN-SHIFT PASS ecmp_top chains 5 to 7: 4913 flops, every pattern out after its chain length
   SCAN-SHIFT PASS: every chain of ecmp_lane, ecmp_maint and ecmp_top shifts its full length, and both faulted copies of ecmp_lane fail

The floorplan and scan targets on the final databases (``make
check-final``), the SLVT share (``make vt-share``: ``VT PASS`` at every
level, and the all-SLVT lane copy fails) and the four-state simulation
passed on the same databases.

8 Sign-off of the top (run signoff-top-1)
=========================================

``signoff run signoff/ecmp_top.toml -j 6 --record`` on eco-top-2's final
database, GDS and netlist, both modes, in 73 minutes:

.. code-block:: text

   PASS  size, structure, design, equiv, coverage, bench, rtl, gatesim, mutants, placement,
         parasitics, corners, power, clocks, exceptions, sdc, grid, macros, ir, goals
   FAIL  crossings    1 of 2 items passed, 298 s
   FAIL  lvs          6 of 7 items passed, 1064 s
   FAIL  electrical   1 of 13 items passed, 1796 s
   FAIL  slack        31 of 36 items passed, 1798 s
   FAIL  routing      4 of 27 items passed, 4022 s
   FAIL  drc          3 of 10 items passed, 4382 s
   FAIL  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL ecmp_top (not signed off): 22 passed; failed: crossings, routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its failing items:

.. code-block:: text

   fail unlisted/func: 4652 crossings with no [[crossing]] entry: core_reset_n_reg (core_clk) to u_core_reset_ring.first_stage_reg (ring_clk), ...
   fail shorts: 20 shorts: VDD to VSS to lane_req_key[165] to lane_req_key[288], _04806_ to net13881, ...
   fail slew/func/SS: 140 pins over; worst detour_1_26410612/A 3.303 ns (at most 0.32), detour_1_18710535/A 1.05 ns (at most 0.32)
   fail capacitance/func/SS: 7 pins over; worst wire16821/Y 115.1 fF (at most 92.16), hold16875/Y 38.99 fF (at most 23.04)
   fail setup/func/SS: -1.258 ns (at least 0), lane_req_key[512]_reg/QN to u_lane1/req_key[192]; 15 of 11453 endpoints miss, by 3.387 ns in all
   fail hold/func/FF: -0.01674 ns (at least 0), req_key[1114] to u_request.input_key[1114]_reg/D; 211 of 11443 endpoints miss, by 1.528 ns in all
   fail hold/shift/FF: -0.01674 ns (at least 0), req_key[1114] to u_request.input_key[1114]_reg/D; 211 of 11443 endpoints miss, by 1.528 ns in all
   fail rules/Lef58EolKeepOut/M2: 39 in .../routing/violations.txt: _01422_ and net8946 at 12.447 141.786 um, ...
   fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (12.05, 142.67) in ecmp_top, ...
   fail ecmp_lane: no run of its own has judged this GDS; see 'signoff help levels'
   fail ecmp_maint: no run of its own has judged this GDS; see 'signoff help levels'

Slew and capacitance fail likewise at TT and FF, and setup at TT (-1.006
ns) and FF (-0.840 ns). The routing items are the router's markers, all
near x = 11 to 13 um, y = 140 to 151 um, and the deck's 14 markers lie there too but for two M6 bends at (30.58, 322.69) um. The levels check failed because the partitions' GDS were streamed again after their own runs (section 1). The clocks group passed. The ir
group passed with sign-off's default sources (``VDD over its 87 pin
shapes on M7``), which read the drop low against a chip's bumps. Each
failing item is a row of the pending list with its cause.

9 Flat timing (run flat-1)
==========================

``make flat-timing`` read every level's sign-off netlist and parasitics
(each lane copy with its own path) at SS and FF:

.. code-block:: text

   FIGURE setup_wns_ps -1287.3
   FIGURE hold_wns_ps -8.1
   FIGURE core_clk_insertion_max_ps 658.7
   FIGURE core_clk_skew_ps 122.3
   FLAT FAIL SS: 4 failures
   FIGURE hold_wns_ps -13.2
   FIGURE core_clk_insertion_max_ps 455.6
   FIGURE core_clk_skew_ps 87.5
   FLAT FAIL FF: 1 failures

   clock     sinks      level      pins    early     mean     late     skew   spread
   core_clk  registers  all        9774    451.4    558.5    658.7    122.3    207.2
   core_clk  registers  top        4530    498.6    567.7    658.7     67.8    160.1
   core_clk  registers  u_lane0    1052    451.4    534.4    592.5     61.6    141.1
   core_clk  registers  u_lane3    1052    484.4    568.4    627.5     61.6    143.1
   core_clk  registers  u_maint    1036    483.2    536.1    607.4     38.6    124.2

Insertion (658.7 ps against 595) and skew over all registers of all
levels (122.3 ps against 100) miss at SS; the top's tree was balanced on
estimated parasitics, where its latest register read 591.3 ps (run
cts-top-13). The run with lane 2's parasitics left out, the check's bad input, crashed
instead of failing by its own verdict: it looks up each driver that has no
parasitics as a pin, and one of them is not a pin (``Empty command name``).
Two fixes tried in this session (a quiet lookup; a lookup as pin or port)
either counted a port as unannotated or crashed on a port in
``get_nets -of_objects``, and were not kept. ``make flat-timing``
therefore ends in an error on its bad-input step; the figures above are
from the good runs of the unchanged script. This is a listed miss.
