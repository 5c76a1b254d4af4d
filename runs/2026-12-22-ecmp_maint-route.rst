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

The read-data wire of the state SRAM ran on M4 past the pins of the
liveness SRAM, which stands in the same column, and no iteration found it
another track. The detailed step now reads the router's report, tears up
the wires of each net that it names and routes again, twice at most, and
stops the flow if a marker is left. It no longer writes a final database
with a marker in it.

3 Figures
=========

The following table gives the partition after the first route (one
marker) and after the repaired route, with extracted parasitics.

==============================  ==============  ==============
Figure                          first route     repaired
==============================  ==============  ==============
Router markers                  1               RESULT
Setup WNS SS (ps)               22.7            RESULT
Setup TNS (ps)                  0               RESULT
Hold WNS FF (ps)                9.5             RESULT
Clock arrival SS, mean (ps)     200             RESULT
Clock arrival SS, latest (ps)   251             RESULT
Register skew SS (ps)           59              RESULT
Cells (no fill, taps)           11,559          RESULT
Utilization                     51.9%           RESULT
==============================  ==============  ==============

4 Not checked here
==================

Paths at the SRAM pins rest on typical-only views.
