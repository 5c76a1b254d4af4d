.. ===========================================================================
.. 2026-12-22-ecmp_maint-route.rst -- maintenance routing and its last marker
.. ===========================================================================

=============================================
ecmp_maint route: the marker beside an SRAM
=============================================

1 Run
=====

``make ecmp_maint-final ecmp_maint-views THREADS=4`` from the clock tree of
the maintenance partition (its clock tree run record), detailed route on M2
to M6.

2 Marker
========

The first detailed route stopped at its iteration limit with one marker,
and the flow went on to fill and stream it:

.. code-block:: text

   [INFO DRT-0195] Start 60th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M4
   Metal Spacing        1
   violation type: Metal Spacing
           srcs: inst:u_live.u_macro net:state_rdata\[0\]
           bbox = (72.4140, 44.9280) - (72.4380, 44.9760) on Layer M4

The two 256x64 SRAMs stand in one column, and the state SRAM abuts the
liveness SRAM: u_live spans y 2.928 to 44.928 um and u_state starts at
44.928 um. The state SRAM's ``rd_out[0]`` pin lies 48 nm above that edge
(y 44.976 to 45.000 um on M4), so any M4 wire into it comes within the
spacing of the liveness SRAM's shapes at its top left corner.

The detailed step now reads the router's report, tears up the wires of each
net that it names, routes again twice at most, and stops the flow if a
marker is left, so that no final database is written with a marker in it.
For this marker the tear-up does not help, since every route into the pin
meets the same corner:

.. code-block:: text

   [INFO FLW-0060] round 1: the wires of 1 nets are routed again
   [INFO FLW-0060] round 2: the wires of 1 nets are routed again
   [INFO DRT-0199]   Number of violations = 3.
   Error: route.tcl, 122 detailed route leaves 3 markers

The cause lies in the floorplan. The stacked SRAMs need a gap of at least
a few tracks (the halo of the other macros, 1.08 um, would serve) so that
the bottom pins of the upper SRAM can be reached. That fix belongs to the
floorplan script and was not made here.

3 Figures
=========

The following table gives the partition after the first route, with one
marker and extracted parasitics. Global route had no overflow, with 10.6 ps
of setup slack at SS and 10.1 ps of hold slack at FF.

==============================  ==============
Figure                          first route
==============================  ==============
Router markers                  1
Setup WNS SS (ps)               22.7
Setup TNS (ps)                  0
Hold WNS FF (ps)                9.5
Clock arrival SS, mean (ps)     200
Clock arrival SS, latest (ps)   251
Register skew SS (ps)           59
Cells (no fill, taps)           11,559
Utilization                     51.9%
==============================  ==============

4 Not checked here
==================

The partition was not signed off: its final database holds the marker.
Paths at the SRAM pins rest on typical-only views.
