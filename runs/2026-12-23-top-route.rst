.. ===========================================================================
.. 2026-12-23-top-route.rst -- the top's global route: probes and fixes
.. ===========================================================================

=====================================================
The top's global route: what blocked it, and the fixes
=====================================================

1 Runs
======

Probes ran ``global_route -allow_congestion`` with a few congestion
iterations on a copy of a database, in an OpenROAD session of their own
(scripts outside the repository, at 2 to 4 threads). Their congestion
reports were binned by region of the floorplan: the west strip, channels A
and B, the column channel, the south band, the north-east region and the
area over each partition. Figures are the router's total overflow.

2 Probes on the clock tree's database of run cts-top-8
======================================================

2.1 Layer adjustments (grt-top-probe-5)
---------------------------------------

With the partitions' adjustments (M2 0.50, M3 0.30, M4 to M7 0.25), three
congestion iterations left 34,362 of overflow (run grt-top-4's database).
With M2 0.30, M3 0.20 and M4 to M7 0.10 they left 6,681:

.. code-block:: text

   M2             1491358        224999           15.09%             5 /  0 / 885
   M3             2085083        303866           14.57%             0 /  8 / 4495
   M4             1743934        248293           14.24%             4 /  0 / 412
   M5             1687526        178475           10.58%             0 /  5 / 554
   M6             1230664        110256            8.96%             6 /  1 / 315
   M7              868885         45885            5.28%             0 /  2 / 20
   Total          9107450       1111774           12.21%            15 / 16 / 6681

The top's cells fill only the west strip and the channels, so the top now
sets these lower adjustments (``route_layer_adjustments`` in its flow
settings); the partitions keep theirs. The router's CUGR mode
(``-use_cugr``) was also tried on the same database and left 72,982 of
overflow with the partitions' adjustments and 30,340 with the lower ones,
by its own count; it is not used.

2.2 M7 over the partitions (grt-top-probe-6)
--------------------------------------------

Of the 6,681, about 5,000 lay in gcells over the partitions whose vertical
capacity the report gives as 0, on some 40 nets. The router's gcell grid
(``dbGCellGrid``, after a route with no congestion iterations) reads M7 as
fully taken over every partition (6 of 6 tracks a gcell at every point
sampled over the lanes and the maintenance partition), against 1 of 6 in
the south band. It stayed so with the supply nets' wires removed, and an M6
obstruction drawn in the south band did not take M7 there, so the cause is
in how the router treats a hardened block, not in the top's grid or its
tracks. The partitions' abstracts obstruct M1 to M6 only. The detailed
router is not bound by this, but a net that the global router cannot route
gets guides on layers that the partitions block.

A script listed the nets whose driver and load have no clear L-shaped path
between the partitions: 43, nearly all buffers that timing repair had put
in straight lines across a lane row (the results of lanes 2 and 3 on their
way to the north-east region, from channel B's east end), and test_mode.
Thirteen of them had no clear path through one corridor either (the flow's
FLW-0081 warning). The detour search now also tries one column corridor and
one row corridor together, puts the buffer at the path's third point, and
runs again before global routing and after the repair at global routing.

2.3 Channel A and the column channel (grt-top-probe-8)
------------------------------------------------------

With the lower adjustments and the new detours on the same database (190
loads buffered), three iterations left 3,280. Counting each net's guides
across cut lines gave 470 nets across channel A at x = 160 um and 516 down
the column channel at y = 350 um (372 of them lane 1's request), against
about 570 routable tracks each; channel B carried 118 to 182. A route of
the same database with 30 iterations (grt-top-probe-7) was stopped after
23 of them, about 25 minutes in, still iterating. The lower half of lane
1's request, by pin height, now comes through channel B and up the column
channel.

2.4 The placed database (grt-top-probe-9)
-----------------------------------------

On the placed database, with the new detour pass (1,060 loads, 186 of them
moved to channel B), three iterations left 1,259. Channel A and the column
channel no longer showed overflow. What was left lay on five nets over the
maintenance partition (491): the link inputs, whose port buffers the placer
could put only in the strip, 57 um west of the partition's link pins on its
north edge, with no rows between. The partition's link pins moved to its
west edge at the north end, and the top's link ports to the north edge above
the west strip. The rest were test_mode and ring_clk over lanes 0 and 2,
which the placed database has not yet buffered (the clock tree and the
detour pass at global routing take them).

3 The partitions rebuilt
========================

The changes to the shared flow (the layer adjustments a level may set, the
hooks around global routing) rebuilt both partitions from synthesis at
THREADS=4.

The lane came out as before, and ``signoff run`` on it passed again (run
signoff-lane-5), with the same figures as signoff-lane-4:

.. code-block:: text

   SIGNOFF PASS ecmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.080012 hold_slack_ns=0.009479

The maintenance partition, rebuilt with its link pins on its west edge,
failed the clock slew limit at the typical corner (run signoff-maint-4),
besides its listed VSS drop:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 261 s
           fail slew/func/TT: 95.929 ps (at most 60), command_words[3]_reg/CLK; 4 of 1036 pins over
   OPEN  ir           1 of 2 items passed, 350 s
           fail drop/VSS: 0.61829 % (at most 0.6), 4.33 mV at clkbuf_sram_g_pool_0_u_pool_u_macro (119.232, 86.4)

The four pins hang on one leaf buffer of the command words' clock gate
(a BUFx12 at x = 89 um), whose loads run from x = 48 to 114 um: three at
about 40 um to its west, three at about 28 um to its east. The
partition's flow now splits such loads off after the tree: those more
than 20 um from their leaf buffer get a buffer of their own on each side
(``cts_after_tree`` in its flow settings).

4 The top after these fixes (runs cts-top-9, cts-top-10)
=========================================================

The flow's rebuild of the top with the fixes of section 2 (cts-top-9)
buffered 1,064 loads at their detours and took 11,976 hold buffers; setup
at SS was -78.9 ps after the tree. Its global route (grt-top-5) was in its
46th extra iteration when it was stopped for the fixes below. The worst
setup paths after the tree started at the single registered core reset in
the west strip and ended at the result registers in the north-east region
(-53.4 ps), the maintenance partition's inbound registers (-24.3 ps) and
lane 3's reset pin (-10.9 ps), each through some 300 um of buffered wire.
The RTL now repeats the reset register for each region that it feeds.

A probe of three iterations on cts-top-9's database, with its detour pass
before global routing (171 loads), left 861 of overflow, of which 654 lay
horizontally in the west strip beside the request regions of lanes 0 and
2: the feeds of lanes 0 and 2 entered the strip in the half of the lane
row away from their pins and crossed the register regions of lanes 1 and
3. The request regions were swapped.

A diagnostic run of the top outside make, on the partitions' views as they
stood (cts-top-10), gave at the clock tree:

.. code-block:: text

   [INFO FLW-0087] 948 loads buffered at their detours (detour), 328 of them into lane 1's request pins
   [INFO RSZ-0032] Inserted 11656 hold buffers.
   [INFO FLW-0050] setup SS worst slack -28.775316
   [INFO FLW-0050] hold FF worst slack 1.964484
   core_clk   SS     registers    4530    493.5    547.5    607.6     36.6    114.1

A probe on its database left 1,032 of overflow (grt-top-probe-11): 434
and 216 over lanes 0 and 2 on two nets, test_mode (whose detour buffers
sat far from the port, so that the port's own net ran straight over the
lanes to them) and the single tie-high net of the synchronizers (from
channel A down to channel B over lane 0). Detours are now found in up to
three rounds, a net of several loads gets one buffer at each shared first
corner, and tie cells are repeated beside their loads before global
routing. The same probe then left 314 (grt-top-probe-12), 222 of it
horizontal in the west strip and 74 in channel B, none over a partition.

cts-top-10's latest register, 607.6 ps at SS, is over the 595 ps limit of
the specification: the top's padding goal follows the latest partition
pin plus the partition's insertion delay, and the maintenance partition's
view now gives 254.3 ps against 225.8 before its far clock leaves were
split.

5 Runs cts-top-11 and grt-top-6
===============================

The flow's run with the fixes of section 4 took 12,130 hold buffers and
gave -27.3 ps of setup at SS after the tree; the core clock's registers
arrived between 511.0 and 626.4 ps at SS, since the maintenance view then
gave 254.3 ps of insertion. Its global route (grt-top-6) was still in its
extra iterations after 41 of 100, about 20 minutes in, when it was stopped
for the next fixes:

- The maintenance partition's split clock leaves are now siblings of the
  leaf buffer, of the same cell, on its parent net. Rebuilt so, the
  partition's registers arrive between 170.7 and 241.6 ps at SS (42.0 ps
  of skew, against 94.0 with the extra stage), and its view gives 218.3 ps
  of insertion.
- The top's request groups are padded to 40 ps before the other groups
  (``clock_request_lead``), so that their input hold needs fewer buffers.

6 Runs cts-top-12, grt-top-7 and signoff-maint-5
================================================

With the sibling leaves in the maintenance partition and the request
groups clocked 40 ps early, the top's tree stage (cts-top-12) took 10,155
hold buffers (12,130 before) and gave, on estimated parasitics:

.. code-block:: text

   core_clk   FF     registers    4530    290.7    338.9    394.6     61.0    103.9
   core_clk   SS     registers    4530    441.3    507.8    591.3     69.9    150.0
   [INFO FLW-0050] setup SS worst slack -26.959879
   [INFO FLW-0050] hold FF worst slack 3.841372

Its global route (grt-top-7) ran all 100 extra iterations, about 100
minutes, and stopped the flow with 86 units of overflow left, 26 of them in
gcells of the west strip:

.. code-block:: text

   M2             1493873        232221           15.54%             1 /  0 /  6
   M4             1746625        261547           14.97%             2 /  0 / 73
   M6             1232956        111732            9.06%             1 /  0 /  7
   Total          9116856       1212104           13.30%             4 /  0 / 86
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing now stops after 30 extra iterations and reports what is
left; the detailed route, which stops the flow on any marker, judges.

The rebuilt maintenance partition (signoff-maint-5) passes every item but
its listed VSS drop; the clock slew item passes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 252 s
   PASS  clocks       10 of 10 items passed, 304 s
   OPEN  ir           1 of 2 items passed, 459 s
           fail drop/VSS: 0.61829 % (at most 0.6), 4.33 mV at clkbuf_sram_g_pool_0_u_pool_u_macro (119.232, 86.4)
   SIGNOFF OPEN ecmp_maint (not signed off): 26 passed; open: ir
   setup_slack_ns=0.026475 hold_slack_ns=0.020898

7 Run grt-top-8 (the flow with 30 extra iterations)
===================================================

A full make run of every level in a build folder of its own (the
partitions from global route on, the top from its floorplan) reproduced
the partitions' global routes exactly (same slacks, same database sizes)
and the top's clock tree of cts-top-12. The top's global route stopped
after its 30 extra iterations with 79 units of overflow:

.. code-block:: text

   [INFO FLW-0061] global route overflow 79
   worst slack max -689.55
   worst slack min -57.32

On the global route's parasitics, repair_design buffered 157 nets for slew
(278 buffers), after which setup repair reached -31.5 ps, at lane 1's
scan input from ``scan_in[1]`` (the functional mode's 100 ps budget over
some 400 um), and stopped (RSZ-0062). Hold repair then found 835 endpoints
short, worst -57.3 ps at a scan input of the command FIFO. The request
groups' 40 ps lead is a likely cause of part of these, on chain and data
paths from the request regions into later groups; this was not yet
checked path by path. The hold repair on global-route parasitics took about
25 minutes on one thread and inserted 19 buffers (worst hold then +5.0
ps, on the stage's estimate). The detour pass after the repair added 80,
46 and 46 loads in its three rounds; three loads at the die's east edge,
east of lane 3 (x = 308.2 um), have no clear path (FLW-0081). The
incremental global route after the repair (``global_route
-end_incremental``) had run for 50 minutes on one thread without output
when the session ended, so the detailed route was not reached. Whether
it would end, and why it takes so long (it may repeat the congestion
iterations over the 79 units of overflow), was not found.

8 Runs grt-top-13 and grt-top-probe-13
======================================

Run grt-top-13 replaced the incremental route after the repair by a full
second global route (30 extra iterations, 10 minutes), in the top's
``route_after_repair``. That pass left 107 units of overflow in 79 gcells
of the west strip and 1 in channel B. The incremental step that follows
in the route stage then stopped the run at once:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:10:03
   Error: route.tcl, 176 GRT-0116

The router takes ``-allow_congestion`` per call, and the stage's
``-end_incremental`` call had none, so any overflow left there is an
error. The same call is the likely reason why grt-top-8's incremental
step did not end, since without the flag the router keeps trying to
remove the overflow; this was not confirmed. The route stage and the ECO
stage now pass ``-allow_congestion`` to ``-end_incremental`` too. The
partitions have no overflow there, so the flag leaves them as they were;
they are rebuilt from global route to check it.

The report of grt-top-probe-6 (M7 fully taken over every partition)
matches the global router's handling of hardened blocks in its source:
when a block obstructs the layer just below the top routing layer, the
top routing layer is obstructed over the same area. With M7 as the top
layer, the partitions' M6 obstructions therefore took M7 over all of
them. Probe grt-top-probe-13 ran the global route up to M8 with M8's
capacity adjusted to zero, on the database of cts-top-12 (3 extra
iterations):

.. code-block:: text

   M7 y=300: 20:1/6 40:1/6 60:1/6 80:1/6 100:1/6 120:1/5 140:1/6 ...
   M8             0             0            0.00%             0 /  0 /  0
   nets with M8 guides: 0

M7 then has 5 of its 6 tracks a gcell free over the lanes, and no guide
uses M8. The top's global route now sets its layers so in
``route_before_global``; the detailed route and the ECO keep M7 as the
top layer. The first pass of the same flow on cts-top-12's database
(30 extra iterations) compared as follows with grt-top-13:

.. table::

   =====================================  ==============  ==============
   First global route pass                grt-top-13      M7 over blocks
   =====================================  ==============  ==============
   Overflow in the congestion report      79              58
   Total overflow in the router's table   139             65
   Setup after repair (SS, estimated)     -31.5 ps        +11.0 ps
   Hold endpoints short before repair     835             2,197
   Worst hold before repair               -57.3 ps        -106.5 ps
   =====================================  ==============  ==============

Shorter routes over the partitions make more hold misses, most of them on
chain inputs (``SI``) in shift mode. The second column's run was stopped
in its hold repair to take the ``-allow_congestion`` fix.

9 Runs grt-top-14 to grt-top-16 (hold repair and the detours after it)
=====================================================================

Three runs of the global route stage started from cts-top-12's database,
outside make, each with the fixes above it.

Run grt-top-14 (M7 over the partitions, ``-allow_congestion`` on the
incremental route) was still in its first hold repair after more than an
hour, with no line of progress after its first. A stack trace of the
running process showed why:

.. code-block:: text

   #1 grt::FastRouteCore::mazeRouteMSMD(...)
   #2 grt::FastRouteCore::run()
   #4 grt::GlobalRouter::updateDirtyRoutes(bool)
   #5 est::EstimateParasitics::updateParasitics()
   #6 rsz::RepairHold::makeHoldDelay(...)

Each hold buffer is routed at once, and while overflow stays the router
runs all 30 congestion iterations of the pass over the whole gcell grid
for it. Run grt-top-15 set the iterations to 0 for the repair; its hold
repair was still running after 50 minutes, now in the router's overflow
count over the grid (``getOverflow2Dmaze``) for each buffer. Both were
stopped. The top now leaves hold to the clock tree stage, which repairs
it on placement parasitics, and to the ECO on extracted ones.

Run grt-top-16 (no hold repair at global route) met setup after its
repair (+11.0 ps at SS), but the detour pass after the repair put three
rounds of buffers on nets that already reached their loads over M7,
unrepaired, and the stage ended at -1003.8 ps at SS on
``res_next_hop[54]_reg``:

.. code-block:: text

   detour_repair_1_5222979/Y (BUFx4_ASAP7_75t_L)   207.0  1509.6
   detour_repair_3_4523118/Y (BUFx4_ASAP7_75t_L)    60.0  1606.2
   wire22480/Y (BUFx16f_ASAP7_75t_R)               225.1  1831.2
   detour_repair_3_4323116/Y (BUFx4_ASAP7_75t_L)   201.1  2032.3
                                                  -1003.8  slack (VIOLATED)

The detour pass after the repair is removed; the pass before global
routing stays, since repair follows it.

10 Run grt-top-17 and the top's first detailed routes
=====================================================

Run grt-top-17 is the committed flow: M7 over the partitions, no hold
repair and no detours after the repair at global route, a full second
global route after the repair, ``-allow_congestion`` on the incremental
route. Its first pass left 58 units of overflow; the second pass, after
the repair, 125 in the router's table, 93 of them in 64 gcells of the west
strip by the congestion report. The stage ended as follows (estimated parasitics):

.. code-block:: text

   [INFO FLW-0050] setup SS worst slack -146.536560
   [INFO FLW-0050] hold SS worst slack -18.855307
   [INFO FLW-0050] setup FF worst slack 119.989021
   [INFO FLW-0050] hold FF worst slack -66.765953

The worst setup path runs from ``lane_req_group[43]_reg`` in the strip to
lane 3, through a buffer that the second slew repair added; the second
pass routed the buffer's net round channel B, with 501 ps of wire delay
on one stage. Hold is left to the ECO.

The detailed route of grt-top-16's database (route-top-1) was stopped
after two iterations (27,126, 13,507 and 12,585 violations). That of
grt-top-17's database (route-top-2) converges slowly, by about 5% an
iteration of 8 to 12 minutes on 8 threads:

.. table::

   =========  ======  =====  =====  =====  =====  =====  =====  =====  =====
   Iteration  0       1      2      3      4      5      6      7      8
   =========  ======  =====  =====  =====  =====  =====  =====  =====  =====
   Markers    26,076  13,123 12,254 7,162  6,420  6,042  5,828  5,556  5,274
   =========  ======  =====  =====  =====  =====  =====  =====  =====  =====

Iteration 0 put the markers on M2 to M5 (spacing, end-of-line and shorts),
which points at pin access in dense rows rather than at the M7 routes over
the partitions. The west strip is the densest part of the top: cell area
(tap cells left out) reaches 60 to 78% of the 10 um bins at x = 0 to 20 um
and y = 120 to 200 um, and 6,748 of the top's 10,155 hold buffers sit in
the column x = 10 to 20 um. These are the same gcells where the global
route keeps its overflow. The route was still running at iteration 9 when
this record was written, and it will not reach zero markers at this rate;
the top has therefore no routed database yet. The next fix is fewer cells
in the strip: fewer hold buffers on the request paths, or more strip width,
before routing is tried again.
