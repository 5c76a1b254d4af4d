.. ===========================================================================
.. 2026-12-22-place.rst -- first placement of every level (place-1)
.. ===========================================================================

==========================================
place-1: every level placed at 1.0 GHz
==========================================

1 Run
=====

``make place THREADS=4`` on the RTL with ``PROFILES`` at 8: synthesis,
floorplan, power grid, scan swap, global placement with scan stitching,
repair and detailed placement for ``ecmp_lane``, ``ecmp_maint`` and
``ecmp_top``. The top reads the timing views of the placed partitions. Slack
is at SS with 5% derates on cells and nets, 10% on the SRAMs, 30 ps of setup
uncertainty, scan flops and the RTL's clock gates, and ideal clocks.

2 Top: request to profile read
==============================

The first placement of the top missed setup by up to 225 ps. Every failing
path ran from the request input registers through the shared profile table
to the lane feed registers, edge 0 to edge 1:

.. code-block:: text

   Startpoint: u_request.input_profile[*]_reg
   Endpoint:   lane_req_seed[*]_reg, lane_req_mask[*]_reg
   arrival 1,087 ps, of which about 330 ps is wire to the table and back

The placer had pulled each lane's feed registers toward its lane, far from
the table at mid-height of the west strip. The floorplan now fences the feed
registers of each lane in the west strip beside that lane's request pins, so
that the wire to the table is the only long one. Global placement then
reported -102 ps and repair closed it.

3 Maintenance: sequencer to allocator summary
=============================================

The maintenance partition's worst path runs from the sequencer's state
register into the buddy allocator's summary register, 27 cells deep. It was
-31.8 ps after electrical repair and is met only by setup repair (+5.3 ps),
so it is the first path to shorten in the RTL if the tree or routing costs
slack.

4 Figures
=========

The following table gives the figures after detailed placement.

============  ==========  ==============  ========  ====================  ==============
Level         Cells       Taps, end caps  WNS (ps)  Design area           Die (um)
============  ==========  ==============  ========  ====================  ==============
ecmp_lane     9,044       3,831           +105.8    8,497 um2, 51%        133.38 x 126.36
ecmp_maint    9,580       4,141           +5.3      9,736 um2, 51%        221.99 x 87.48
ecmp_top      20,222      9,613           +30.5     90,227 um2, 63%       309.852 x 464.670
============  ==========  ==============  ========  ====================  ==============

TNS is 0 at every level. SLVT cells number 14 or fewer at each level.

5 Not checked
=============

Hold, shift-mode timing, the clock tree and IR drop were not analysed in this
run. The top's timing rests on the placed partitions' views. One slew miss of
27 ps on one cell of the top is left. Legalization still moves some top cells
up to 88 um, which two rounds of repair recover.
