.. ===========================================================================
.. 2026-12-22-rebuild.rst -- partitions rebuilt to the ECO stage, lane signed off
.. ===========================================================================

=====================================================================
Partitions rebuilt from a clean build folder; lane signed off again
=====================================================================

1 Runs
======

``make -j3 ecmp_top-final`` from an empty build folder, partitions at
THREADS=4, top at THREADS=8. The lane and the maintenance partition were
built through synthesis, floorplan, power grid, placement, clock tree,
global and detailed route, and the timing ECO on the routed database
(stage 5_3_eco). The top waits for both partitions' timing views and was
not built past synthesis in this run.

2 Lane (runs route-lane-2, signoff-lane-3)
==========================================

The ECO found hold short at FF after extraction and repaired it with ten
buffers; its route came out clean:

.. code-block:: text

   [INFO FLW-0070] before the ECO: worst hold -20.5 ps, worst setup 80.7 ps
   [INFO FLW-0072] 10 cells added; the wires of 20 nets are routed again
   [INFO FLW-0073] after the ECO: worst hold 9.5 ps, worst setup 80.0 ps

The final reports (``reports/final.summary`` of the lane):

- Setup WNS at SS, TT, FF: 80.0, 261.1, 302.7 ps
- Hold WNS at SS, TT, FF: 36.7, 21.7, 9.5 ps
- Clock arrival at SS, least, mean and greatest: 149.5, 206.3, 238.1 ps
- Register skew at SS (greatest late less least early): 67.1 ps
- Cells without fill and taps: 11,525
- Utilization: 53.4% (target 54%)

``signoff run signoff/ecmp_lane.toml -j 3`` on this database passed every
item but ``record``, since runs/signoff.csv still held the figures of run
signoff-lane-2 (setup 50.6 ps). It was run again with ``--record``
(``make .../signoff/ecmp_lane.log SIGNOFF_FLAGS=--record``), which renewed
runs/signoff.csv and ended with:

.. code-block:: text

   SIGNOFF PASS ecmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The item lines are in ``2026-12-22-ecmp_lane-signoff-3.txt``. With
``--record`` the record item compares nothing; the run before it compared
and failed only on the setup figure. The routed lane is in
``ecmp_lane-final.png``.

3 Maintenance partition (run route-maint-2)
===========================================

Detailed route was clean with the upper SRAM mirrored, which removed the
marker of run route-maint-1. After extraction, hold at FF was short:

.. code-block:: text

   [INFO FLW-0050] hold FF worst slack -3.209086
   [INFO FLW-0070] before the ECO: worst hold -3.2 ps, worst setup 24.1 ps
   [INFO FLW-0072] 25 cells added; the wires of 52 nets are routed again

The ECO's detailed route first stopped with DRT-1231 on
``u_broadcast.data[38]_reg/SE``; the stage tore up that pin's net and
routed again. It then ended with 34 markers, all between clock nets (which
carry the clock tree's non-default rule) and the VDD or VSS rails on M1 and
M2, beside the large clock buffers (``clkbuf_0_core_clk``,
``delaybuf_0_core_clk`` and the gated-clock roots):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34.
   33 Metal Spacing, 1 Short
   srcs: net:core_clk net:VDD   bbox = (65.7900, 20.2230) - (65.8260, 20.2410) on Layer M1

The markers were already there after the first two iterations, before the
router's pin access stop, so they do not come from the tear-up. Two rounds
of tearing up every net that the markers name left the same 34. The cause
was not found: the clock nets were clean at the detailed route stage, and
the ECO moves no cell but its own. The database was not kept.

The maintenance partition's hold is therefore repaired at global route to
28 ps instead of 10 (global route read FF hold 9.6 ps, extraction -3.2 ps),
so that the ECO finds nothing to repair. That rebuild was started and had
not finished when this record was written.

4 Not run
=========

The top's floorplan, clock tree, routing and sign-off; the maintenance
partition's sign-off; flat timing; and the final-database checks.
