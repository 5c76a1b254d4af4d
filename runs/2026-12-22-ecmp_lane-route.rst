.. ===========================================================================
.. 2026-12-22-ecmp_lane-route.rst -- lane routing, fill and final views
.. ===========================================================================

==============================================
ecmp_lane route: fill, port buffer and figures
==============================================

1 Run
=====

``make ecmp_lane-final ecmp_lane-views THREADS=4`` from the placed lane:
clock tree, global route with repair, detailed route on M2 to M6, fill,
final database, GDS, extracted parasitics and the views of each corner.

2 Fill
======

The first detailed route ended clean, and the fill after it stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for RVTN.

Repair and hold buffers put RVT cells among the LVT ones, and a gap takes
the implant of its neighbours, so the fill list now holds the fillers of
every flavour. The routed database is also written before the fill
(``5_2_route.odb``), so that a fill fault no longer costs the 13 minutes of
detailed route.

3 Scan output buffer
====================

A trial sign-off run (timing, layout and decks) on the first routed lane
failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

Once the chain is stitched, ``scan_out`` shares the last flop's output net
with functional logic. The clock tree stage now gives every output port
whose net also feeds logic a buffer of its own (``scan_out_buffer``). The
same trial passed lvs, routing, grid, placement, slack, clocks, macros, ir
and drc.

4 Figures
=========

The following table gives the lane at global route (global-route
parasitics) and after detailed route (extracted parasitics, one extraction
read once a corner).

==============================  ============  ============
Figure                          global route  final
==============================  ============  ============
Setup WNS SS (ps)               44.2          50.6
Setup TNS (ps)                  0             0
Hold WNS SS (ps)                37.6          20.6
Hold WNS FF (ps)                12.1          6.4
Overflow                        0             --
Router violations               --            0
Clock arrival SS, mean (ps)     252           205
Clock arrival SS, latest (ps)   287           239
Register skew SS (ps)           35            38
Cells (no fill, taps)           11,336        11,336
Utilization                     52.4%         52.4%
==============================  ============  ============

The run took about 18 minutes on 4 threads: 1 for the tree, half a minute
for global route, 15 for detailed route, 1 for the final stage and 2 for
the views.

5 Sign-off
==========

``signoff run signoff/ecmp_lane.toml -j 2 --record`` on this build passed 26
checks and failed one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 18 items passed
   SIGNOFF FAIL ecmp_lane (not signed off): 26 passed; failed: gatesim

Its figures equal the final stage's: setup 50.6 ps at SS, hold 6.4 ps at
FF, mean clock arrival 205 ps at SS, register skew 33 ps, static drop 0.46%
against the lane's 0.6%. The first full run also failed equiv and rtl,
because the synthesised netlist has neither the scan flops nor the chain;
the ``[[inserted]]`` entry of the configuration now says so. gatesim fails
at cycle 0 with every flop started at 1 (``lane 0: no result expected for
edge -10, seen valid 1``), on the synthesised netlist as on the final one,
so the layout is not its cause.

6 Open
======

Hold at FF fell 6 ps from the global-route estimate to the extracted
figure, which leaves 6 ps of margin in the block against the 4 to 6 ps that
flat timing may take. About 2,160 hold buffers stand at the request and
broadcast inputs (minimum input delay 0), the SRAM data inputs and the
scan paths. Figures at the SRAM pins rest on typical-only views.
