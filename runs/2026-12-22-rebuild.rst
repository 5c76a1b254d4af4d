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
28 ps instead of 10 (global route read FF hold 9.6 ps, extraction -3.2 ps).
Rebuilt so (run route-maint-3), the routed database passed the ECO
unchanged:

.. code-block:: text

   [INFO FLW-0070] before the ECO: worst hold 20.4 ps, worst setup 9.0 ps
   [INFO FLW-0071] every corner meets its margin; the routed database passes unchanged

- Setup WNS at SS, TT, FF: 9.0, 215.9, 262.3 ps
- Hold WNS at SS, TT, FF: 46.1, 29.8, 20.4 ps
- Clock arrival at SS, least, mean and greatest: 159.4, 211.1, 264.8 ps
- Cells without fill and taps: 12,721
- Utilization: 53.4% (target 53%)

Setup at SS fell from 24.1 to 9.0 ps with the added hold buffers.

``make .../signoff/ecmp_maint.log SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(run signoff-maint-1, the partition's first whole sign-off run; item lines
in ``2026-12-22-ecmp_maint-signoff-1.txt``) failed on two items:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _10783_/A1 0.329 ns (at most 0.32), u_sequencer.word[95]_reg/SI 0.3211 ns (at most 0.32)
   fail drop/VSS: 0.61586 % (at most 0.6), 4.31 mV at clkbuf_sram_g_pool_0_u_pool_u_macro (119.232, 86.4)
   SIGNOFF FAIL ecmp_maint (not signed off): 25 passed; failed: ir, electrical

Both are listed in signoff/pending and were not mended in this run.

4 Top clock tree (run cts-top-1)
================================

On both partitions' views the top's floorplan kept its outline
(309.852 x 464.670 um, south band 103.7 um) and placement met setup
(+0.71 ps). The clock tree stage stopped in hold repair:

.. code-block:: text

   clock      corner sinks        pins      min     mean      max     skew   spread
   core_clk   SS     macros          5    257.7    324.5    389.5     99.0    131.7
   core_clk   SS     registers    4520    391.4    495.4    631.3    187.6    239.9
   ring_clk   SS     registers     407    173.3    299.9    365.5    170.0    192.2
   worst slack min -139.82
   [INFO RSZ-0046] Found 4030 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6091 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's register tree is far from the plan: its registers' arrivals
spread over 240 ps at SS and reach 631 ps, over the 595 ps limit, while
the partitions' clock pins sit near the planned 300 ps. The port budgets
count from the registers' mean arrival, so the request registers, whose
clock arrives well after the mean, miss hold from the ports by up to 140
ps. The tree (its clustering and the latency balancing between the
partitions' pins and the 4520 top registers) must be rebuilt before hold
repair can work; that was not done here.

4 Not run
=========

The top's routing and sign-off; flat timing; and the final-database
checks.
