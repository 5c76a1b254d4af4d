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
2026-12-23 (signoff-lane-5, signoff-maint-5) therefore stand, and were not
run again.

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
