.. ===========================================================================
.. 2026-12-22-top-clock.rst -- maintenance sign-off misses, the top's tree
.. ===========================================================================

=================================================================
Maintenance partition's sign-off misses and the top's clock tree
=================================================================

1 Runs
======

Every level was rebuilt from an empty build folder (partitions at
THREADS=4, the top at THREADS=8). Figures after placement and at the
clock tree use estimated parasitics; sign-off figures are extracted.

2 Maintenance partition
=======================

2.1 Slew (run signoff-maint-1, fixed)
-------------------------------------

Run signoff-maint-1 found three pins over the 0.32 ns slew limit, on nets
that hold buffers from the repair at global route had lengthened. Global
route now repairs slew and capacitance with 10% margin after hold repair,
and then repairs hold again, since the buffered nets reach their far pins
sooner (at FF hold went from +19.7 to -6.7 ps without the second repair).
The ECO stage also counts slew and capacitance violations and repairs
them. ``signoff run signoff/ecmp_maint.toml --only electrical,ir`` on the
rebuilt partition (still at the 5.4 um M5 pitch):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 75 s
   FAIL  ir           1 of 2 items passed, 218 s
           fail drop/VSS: 0.61571 % (at most 0.6), 4.31 mV at clkbuf_sram_g_pool_0_u_pool_u_macro (119.232, 86.4)

2.2 VSS drop (runs signoff-maint-2, cts-maint-3; open)
------------------------------------------------------

The sign-off's voltage map (``ir/VSS.voltage.csv``) has its 40 worst
nodes in the top row (y = 86.4 um) between x = 118.4 and 119.6 um, rising
toward pool 0's SRAM; pool 1's corner is next at 3.9 mV. The M5 strap
beside the SRAM's halo (x = 119.58 um) ends at y = 82.2 um, so these rows
are fed over 5 um of M1/M2 rail from the strap at x = 114.18 um.

With the M5 pitch halved to 2.7 um the partition was rebuilt and passed
``ir`` at 0.32% (2.24 mV) and ``electrical``; its whole sign-off run
(signoff-maint-2) then failed only ``clocks``:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 257 s
           fail slew/func/TT: 76.704 ps (at most 60), command_words[20]_reg/CLK; 26 of 1036 pins over

The 26 pins hang on two leaf buffers of the command words' gated clock,
placed 25 um from most of their registers across an SRAM. A rebuild that
moved every leaf buffer more than 10 um from the median of its loads
there (24 buffers, run cts-maint-3) met the tree's estimate at the clock
tree (registers 156.7 to 245.0 ps at SS) but spread them from 180.7 to
317.6 ps at global route, against 176.9 to 286.2 ps at the 5.4 um pitch:
the denser straps take M5 tracks from the clock routes. That run was
stopped at detailed route, and the partition is built at the 5.4 um pitch
again; its drop of 0.616% stays in ``signoff/pending``.

3 Top clock tree
================

3.1 The tree builder alone (trials on the placed top)
-----------------------------------------------------

These trials ran the tree builder on the placed top in a scratch session
with estimated parasitics, without repair, and mapped each register's
arrival by 40 um bin. They are not part of the flow.

.. code-block:: text

   settings                                   registers at SS (ps)      partition pins (ps)
                                               least   mean  greatest    least  greatest
   flow settings (clusters 16, 20 um, 40 um)  408.7   511.6   668.1     258.0   389.7
   -obstruction_aware                         408.7   511.6   668.1     (same)
   -balance_levels                            408.7   511.6   668.1     (same)
   -sink_clustering_levels 2                  408.7   511.6   668.1     (same)
   clusters 30, 40 um                         388.5   498.6   620.0     258.0   389.7
   buffers every 20 um                        493.2   592.4   712.5     296.0   511.6
   clusters 30, 40 um, buffers every 20 um    463.4   580.6   709.2     296.0   511.6

The latest registers (u_request.profile_table and lane_req_* in the west
strip, 666 to 668 ps) hang on H-tree leaves that drive up to 15 cluster
buffers over long wires: their input slews reached 125 to 195 ps, and the
tree builder's net repair had put wire buffers into those nets. Nine
tenths of the top's 4520 registers sit in the 30 um west strip and the
12 um channels, which one H-tree over the die does not fit.

3.2 Register groups, trunk and padding (run cts-top-2)
------------------------------------------------------

The top's settings (``flow/ecmp_top.tcl``) now split each clock's
registers into compact groups (at most 400 registers and 80 um a side),
each behind a tap buffer that the tree builder builds a local tree under.
A trunk of BUFx16f buffers, 90 um apart along the channels, runs from each
clock port to the taps and to every partition clock pin, and branches
share their buffers while their paths run together. Each branch is then
padded with BUFx2 delay buffers until every group's mean arrival, and
every partition pin's arrival plus the partition's own insertion delay
(its slow view's max_clock_tree_path: 208.5 ps for the lane), reaches the
latest. In the flow's stage:

.. code-block:: text

   [INFO FLW-0082] core_clk round 1: register arrivals 201.6 to 554.3 ps
   [INFO FLW-0083] round 1: 1006 delay buffers added
   [INFO FLW-0082] core_clk round 3: register arrivals 548.0 to 554.3 ps
   clock      corner sinks        pins      min     mean      max     skew   spread
   core_clk   SS     macros          5    304.9    343.5    383.1     23.3     78.2
   core_clk   SS     registers    4520    502.9    554.4    613.2     29.4    110.3
   ring_clk   SS     registers     407    312.2    347.9    387.6     20.9     75.4

The latest branch is the maintenance partition's pin. Hold repair then
found 4119 endpoints short (worst -90.1 ps at
u_request.input_group[23]_reg/D) and stopped at the resizer's buffer
limit after 6390 buffers (RSZ-0060). Port inputs may change at the
registers' mean clock arrival, and a path between two groups carries the
early and late derates over most of the 550 ps below the port.

3.3 Hold repair with a higher buffer limit (runs cts-top-3, cts-top-4)
----------------------------------------------------------------------

With ``-max_buffer_percent 80`` (the top's ``hold_repair_options``) hold
was repaired to its 15 ps margin with 14,578 buffers; the stage's report
then stopped, since the top has two clocks and the worst-slack query
returned a path for each group (cts-top-3). The reports now take the
worst over the groups. A trial that also freed the kit's HB*xp67 hold
buffers still got BUFx2 (14,601 of them, all BUFx2_ASAP7_75t_R), so that
trial was taken out (cts-top-4):

.. code-block:: text

   [INFO RSZ-0046] Found 4118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14601 hold buffers.
   [INFO FLW-0050] setup SS worst slack 12.701507
   [INFO FLW-0050] hold SS worst slack 15.164204
   [INFO FLW-0050] hold FF worst slack 12.848250

Sign-off's size check counts the synthesized netlist's logic cells,
buffers aside.

3.4 The top in the flow (runs cts-top-5, grt-top-1)
---------------------------------------------------

On the signed-off lane and the maintenance partition of run
signoff-maint-3 (``make ecmp_top-final``), the tree's padding ended with
every group's mean arrival between 524.0 and 532.8 ps at SS, and hold
repair at a 15 ps margin took 15,716 buffers:

.. code-block:: text

   clock      corner sinks        pins      min     mean      max     skew   spread
   core_clk   FF     registers    4520    291.0    358.6    407.7     74.7    116.7
   core_clk   SS     macros          5    277.5    321.0    363.2     39.4     85.7
   core_clk   SS     registers    4520    479.3    538.6    595.4     36.9    116.1
   [INFO RSZ-0046] Found 4201 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15716 hold buffers.
   [INFO FLW-0050] setup SS worst slack 10.720314
   [INFO FLW-0050] hold FF worst slack 13.346379

The padding balances the groups at SS; at FF the registers' late
arrivals spread over 74.7 ps.

Global route then ran into overflow and had not converged after 22 of its
100 extra iterations (about 20 minutes), and the run was stopped. A
density map of the clock tree's database put 13,800 of the hold buffers
in the west strip (x below 20 um), where 10 by 10 um bins reached 94%
cell density beside the request regions. The endpoints that took them
(counted by the hold buffers' loads): 1280 request key inputs (D), 1102
scan inputs of the request and lane request registers (SI), 487 lane
request key registers (D), and the rest spread over the top.

A request input's hold path, from the tree alone (before repair, SS):
its data may change at the early arrival of the mean reference register
(493.7 ps), while the request register's late arrival is 589.8 ps; with
10 ps of uncertainty and 6.2 ps of hold time the path, 26.6 ps long,
misses by 85.7 ps. The top's hold margin is now 5 ps at every repair
(``hold_repair_options``).

3.5 Hold margin of 5 ps, and a wider west strip (runs cts-top-6, grt-top-2, cts-top-7, grt-top-3)
------------------------------------------------------------------------------------------------

At a 5 ps hold margin the clock tree stage took 12,023 hold buffers
(3060 endpoints short before repair):

.. code-block:: text

   core_clk   FF     registers    4520    290.1    357.0    405.2     73.2    115.1
   core_clk   SS     macros          5    276.4    319.8    361.8     39.2     85.4
   core_clk   SS     registers    4520    477.3    536.4    593.3     36.1    115.9
   ring_clk   SS     registers     407    315.0    349.8    387.6     19.4     72.6
   [INFO FLW-0050] setup SS worst slack 11.592838
   [INFO FLW-0050] hold FF worst slack 2.345790

Global route again ran into its extra iterations and was stopped after 21
of them (grt-top-2). A trial with the west strip widened from 30 to 45 um
(outline 324.864 x 487.080 um) took 12,527 hold buffers, lengthened the
tree (registers 506.6 to 626.4 ps at SS), left setup at -46.7 ps at SS
after the tree, and also overflowed (grt-top-3); the strip is back at the
plan's 30 um.

A probe of three congestion iterations on each clock tree database
(``global_route -congestion_iterations 3 -allow_congestion``, outside the
flow) gave a total overflow of 171,054 with the 30 um strip and 178,320
with the 45 um strip. Binned by place, the overflow of the wider
strip's probe is almost all on global-route cells of zero capacity over
the lanes (21,333 horizontal and 10,586 vertical overflow on such cells,
against 1,012 elsewhere). The nets there run from channel B to channel A
or to the south band, across a lane row: placement buffers of the
maintenance partition's broadcast to lanes 2 and 3, nets between
registers in channel B and buffers in channel A, and ``test_mode``. By
layer, M7, the one layer over the lanes, carries 2% of its capacity and
overflows by 50, while M3 (vertical) overflows by 33,237 and M2 and M4
(horizontal) by 141,879: the crossings and the runs along the lanes'
edge rows are put on layers that the lanes block, and the global cells
are 0.57 um, a few M7 tracks each. Why the router does not move them to
M7 or into the channels was not found in this session. (The report file
holds its first 20,000 violations only, so these counts are partial.)

A third probe on the same database with the global-route adjustments
lowered (M2 0.3, M3 0.15, M4 to M6 0.1, M7 0.05, outside the flow) gave
172,704 against 178,320: 20 to 40% more tracks barely moved the
overflow, so the router is not short of tracks in the channels. Binned
by height, the horizontal overflow of that probe lies at 300 to 316 um
and 198 to 207 um, inside lane rows 1 and 2, at the heights of the nets
between the west strip and the registers and pins on lanes 1 and 3's
side: they run straight over lanes 0 and 2 instead of round them. The
flow now buffers each load whose shortest clear path from its driver
goes round a partition at that path's last corner (990 loads on the
placed top of the 45 um trial).

The estimate below, written before that probe, is kept for the record:
whether the channels have the horizontal tracks that the nets routed
through them need. Channel A, 12
um tall, has about 480 horizontal tracks after the flow's global-route
adjustments (M2 at one half, M4 and M6 at three quarters), and the plan
puts lane 1's 372 request bits through it, besides the result nets to
the north-east region and the hold buffers' nets; the horizontal
overflow of the partial report runs evenly from x = 40 to 170 um, along
the lanes rather than at one spot. The congestion
in the west strip itself is therefore not shown to be the cause.

4 Checks on the partitions' final databases
===========================================

``make vt-share`` and ``make check-final`` with
``LEVELS="ecmp_lane ecmp_maint"`` (the top has no final database):

.. code-block:: text

   VT ecmp_lane: LVT 9001, RVT 2510, SLVT 14 of 11525 cells, SLVT 0.12% (limit 32%)
   VT PASS ecmp_lane
   VT ecmp_maint: LVT 9564, RVT 3060, SLVT 116 of 12740 cells, SLVT 0.91% (limit 32%)
   VT PASS ecmp_maint
   VT ecmp_lane: LVT 0, RVT 0, SLVT 11525 of 11525 cells, SLVT 100.00% (limit 32%)
   VT FAIL ecmp_lane: SLVT share over the limit
   utilization 53.4%
   check_floorplan: ecmp_lane ecmp_lane passed
   utilization 53.4%
   check_floorplan: ecmp_maint ecmp_maint passed

The all-SLVT lane is the check's bad input and must fail. Not run: flat
timing across the levels, the scan shift on the final
netlists and ``make signoff`` as one run, all of which need the top's
final database.

5 Continuous integration
========================

``.ci/run`` on a fresh clone with an empty home folder passed (exit 0,
about 5 minutes), on the commit that records run cts-top-6; CI does not
build the top past synthesis.

3.6 Detour buffers (runs cts-top-8, grt-top-4)
----------------------------------------------

With the 30 um strip again and the detour buffers, the clock tree stage
buffered 1044 loads at their detours and took 11,927 hold buffers;
setup was -36.5 ps at SS after hold repair:

.. code-block:: text

   [INFO FLW-0087] 1044 loads buffered at their detours
   core_clk   SS     registers    4520    477.6    536.7    594.1     36.9    116.6
   [INFO RSZ-0032] Inserted 11927 hold buffers.
   [INFO FLW-0050] setup SS worst slack -36.464386
   [INFO FLW-0050] hold FF worst slack 2.345874

The same probe of three congestion iterations on this database gave a
total overflow of 34,362 against 171,054 without the detour buffers (M2
11,933, M3 13,441, M4 4,214), and M7 now carries 8.1% of its capacity.
What is left gathers where channel A meets the column channel (x 100 to
180 um, y 320 to 400 um), the corner that the lane 1 nets now share, and
at the west edge beside the lower request regions.

The flow's global route on this database (grt-top-4) was still in its
extra iterations after 36 of 100, about 60 minutes in, and was stopped
at the end of the session. Whether it would converge is not known.
