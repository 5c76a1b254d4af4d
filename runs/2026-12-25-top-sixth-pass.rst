.. ===========================================================================
.. 2026-12-25-top-sixth-pass.rst -- the sixth pass routed, and revision B
.. ===========================================================================

==============================================
The top's sixth pass routed, and revision B
==============================================

1 Runs
======

The sixth pass's build folder (SLVT clock trees at every level, record
``runs/2026-12-25-top-fifth-pass.rst``) had kept its global route
database, and make took the top on from there at the flow's 8 threads.
Revision B was written in the same session and tried on the third pass's
routed top, the one that sign-off had last read (signoff-top-4), at 6
threads beside the sixth pass.

========================  ==========  ===========================================
Run                       Level       What
========================  ==========  ===========================================
route-top-7               ecmp_top    make, the sixth pass's detailed route
                                      from grt-top-26
revb-dev-1                ecmp_top    revision B stage on the third pass's
                                      final top, result pins over the whole
                                      east half of the north edge; stopped
revb-dev-2                ecmp_top    the same with the pins east of the
                                      maintenance partition; stopped
eco-top-5                 ecmp_top    make, the sixth pass's timing ECO and
                                      final stage
signoff-top-5             ecmp_top    full sign-off of eco-top-5 at 6 jobs;
                                      killed by the kernel for memory in
                                      its DRC check
signoff-top-5p            ecmp_top    sign-off of eco-top-5, timing and
                                      layout groups only, at 4 jobs
flat-4                    all         make flat-timing on signoff-lane-9,
                                      signoff-maint-11 and signoff-top-5
revb-6                    ecmp_top    make, revision B on eco-top-5
signoff-revb-1            ecmp_top    sign-off of revb-6, logic group only,
                                      at 8 jobs
signoff-revb-2            ecmp_top    sign-off of revb-6, timing group only,
                                      at 8 jobs; not ended
ci-10                     all         .ci/run on a fresh clone, empty HOME
========================  ==========  ===========================================

2 Sixth pass: detailed route
============================

The detailed route took 2 h 12 min at 8 threads and stopped at its bound
of 20 iterations with 64 markers, against 130 in the third pass
(route-top-6)::

   [INFO DRT-0199]   Number of violations = 17163.
   [INFO DRT-0199]   Number of violations = 934.
   [INFO DRT-0199]   Number of violations = 64.
   [WARNING FLW-0062] detailed route leaves 64 markers, carried on as the level allows

The west strip, where 84 of the third pass's markers lay at the M5 strap
pair beside the request inputs, has none. 31 of the 64 markers are M6
shorts at the lanes' edges (x 150 to 200 um and 25 to 50 um), 36 of them
on three request nets into the lanes (``lane_req_key[163]``, ``[481]``,
``[543]``); the M6 bands beside the partitions' edges have not stopped
this class of short.

3 Sixth pass: timing ECO
========================

Extracted before the ECO, the top reads::

   core_clk   SS     registers    4530    477.9    536.4    630.3     75.0    152.4
   [INFO FLW-0070] before the ECO: worst hold -29.4 ps, worst setup -72.0 ps, 177 slew or capacitance violations

The top's own registers get the core clock 477.9 to 630.3 ps after the
pin at SS, against 540.6 to 701.8 ps in the third pass at the same
point (eco-top-4), so the SLVT trees gained 71.5 ps at the latest
register. The top's own registers are not all the registers: the
partitions' own insertion (193.7 ps in the lane, 206.5 ps in the
maintenance partition) adds to their clock pins' arrivals, and only flat
timing gives the latest register of all levels.

The ECO repaired 103 nets for slew on estimated wires (84 buffers), put
7 buffers beside drivers still over their limit on extracted parasitics
(FLW-0078) and 44 hold buffers, and repaired setup on the two endpoints
that missed (+16.9 ps on its own parasitics). Its route took four
iterations and carried 48 markers on::

   [INFO DRT-0199]   Number of violations = 6866.
   [INFO DRT-0199]   Number of violations = 48.
   [WARNING FLW-0077] the ECO's detailed route leaves 48 markers, carried on as the level allows
   [INFO FLW-0073] after the ECO: worst hold 4.1 ps, worst setup -79.8 ps, 10 slew or capacitance violations

The following table gives the top before and after the ECO, extracted.

=====================  ===============  ===============
Figure                 route-top-7      eco-top-5
=====================  ===============  ===============
Setup, SS              -72.0 ps         -79.8 ps
Hold, SS / TT / FF     -29.4 / -17.5 /  +15.9 / +11.4 /
                       -13.3 ps         +4.1 ps
Slew or capacitance    177              10
Router markers         64               48
Registers at SS        477.9 to 630.3   478.6 to 631.0
=====================  ===============  ===============

After the route, one endpoint misses setup at SS, and it was not one of
the two that the ECO repaired::

   u_result.stage_hash[112]_reg/CLK    614.4
   wire16455/Y (BUFx2_ASAP7_75t_L)    38.3 fF  255.9 slew  80.0   1278.5
   detour_1_22210523/Y (BUFx4)        22.1 fF   93.1 slew 183.8   1462.4
   res_hash[48]_reg/D                                             1538.7
                                                  slack   -79.8

The data path takes 924 ps. It leaves a NOR2 at x 305, y 235 um, runs
west along channel A to ``wire11361`` at x 249 um, north through the
column channel to ``detour_1_22210523`` at x 170, y 367 um, and east again
below the maintenance partition to the result output register, about
400 um in all. ``wire16455`` is new: the ECO's slew repair put it after
``wire11361``. The ECO times the nets that its repairs create without
parasitics, as its log says::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so its setup repair saw a BUFx2 with no wire behind it. The next step is a
second ECO round, sizing only, on the ECO's own extracted parasitics; it
has not been written or run.

Sign-off of the sixth pass (signoff-top-5) passed lock, size, design,
structure, equiv, bench, coverage, rtl, gatesim, crossings, mutants,
placement and power, and wrote the parasitics. In its DRC check, with
flat timing and revision B's route beside it, the kernel ended it for
memory::

   Out of memory: Killed process 17150 (python3) total-vm:26743868kB, anon-rss:22100444kB

It gave no verdict. The timing and layout groups were started again on
their own (signoff-top-5p), at 4 jobs in 115 minutes::

   SIGNOFF FAIL ecmp_top (not signed off): 10 passed; failed: clocks; open: routing, slack, electrical

The following table gives its misses against the third pass's full run.

===================  ==========================  ==========================
Check                signoff-top-4 (third)       signoff-top-5p (sixth)
===================  ==========================  ==========================
Setup, SS            -13.6 ps, 1 endpoint        -79.8 ps, 1 endpoint
Slew pins, SS        15 (worst 0.806 ns)         10 (worst 0.428 ns)
Router markers       231, 50 shorts              48, 6 shorts
Clock pin slew       met                         61.5 ps at TT, limit 60
DRC, LVS             failed                      not run
===================  ==========================  ==========================

The one clock pin over its limit, ``u_request.profile_table[81]_reg/CLK``,
is new with the SLVT trees and was not traced; it is now a pending row.
The shorts lie at the lanes' edges (M6 and V6, most of them to VDD or VSS) and
one in the west strip (M3, VDD at x 11.8, y 138.5 um). The other misses
are in sections 2 and 3.

4 Flat timing of the sixth pass
===============================

``make flat-timing`` read the partitions' signed-off runs and the top's
netlist and parasitics from its sign-off run (signoff-top-5, read while
that run went on to its later checks). It took 28 minutes beside two
other runs::

   FIGURE setup_wns_ps -79.8
   FIGURE hold_wns_ps -5.7
   FIGURE core_clk_insertion_max_ps 631.0
   FIGURE core_clk_skew_ps 114.7
   FLAT FAIL SS: 4 failures
   FIGURE hold_wns_ps -3.3
   FLAT FAIL FF: 1 failures

The run that leaves one lane's parasitics out failed, as it must. The
core clock at SS, by level:

=========  =====  =======  =======  =======
Level      Pins   Early    Mean     Late
=========  =====  =======  =======  =======
all        9774   436.6    530.8    631.0
top        4530   478.6    537.5    631.0
u_lane0    1052   453.0    521.7    576.2
u_lane1    1052   472.2    541.2    596.1
u_lane2    1052   462.0    530.0    583.7
u_lane3    1052   471.6    541.0    596.2
u_maint    1036   436.6    490.4    569.1
=========  =====  =======  =======  =======

Against the third pass (flat-3: 505.9 to 702.8 ps, 106.6 ps of skew) the
latest register is 71.8 ps sooner, but the spread between the
maintenance partition's earliest register and the top's latest is wider,
so the skew grew by 8.1 ps. Both targets stay missed. The setup miss is
the top's own (section 3). The hold misses run from lane result registers
(``u_lane2/res_hash[13]_reg``) into ``u_result.stage_hash[45]_reg``,
which the top reads as met on the lanes' timing views.

5 Revision B
============

Revision B is a stage of its own (``flow/revision_b.tcl``, make target
``revb-final``) on the final top database, in ``build/ecmp_top_revb``.
It reads the revision A top with its extracted parasitics, times it with
the revision B budgets (the functional SDC followed by
``constraints/ecmp_top_revb.func.sdc``), swaps hold buffers on the request
inputs that miss setup, places the result pins again and routes what
changed. The top's timing ECO (``flow/eco.tcl``) and final stage then run
in that folder with the revision B budgets.

On the revision A tops the revision B budgets read:

===============================  ==================  ==================
Figure, SS                       third pass          sixth pass
===============================  ==================  ==================
Request inputs, before           -63.5 ps            -31.7 ps
Hold buffers made smaller        179                 33
Request inputs, after swaps      +10.0 ps            +10.4 ps
Result outputs                   +303.3 ps           +297.7 ps
===============================  ==================  ==================

The request input registers are clocked before the ports' reference at
SS (559.7 against 653.6 ps in the third pass) and after it at FF (433.6
against 363.9 ps). Each input therefore carries hold buffers for FF, and
their delay at SS is two to three times that at FF. Hold repair at global
route, on estimated parasitics, left many inputs with two HB4xp67 where
FF needs one: ``req_key[721]`` read 79.3 ps of hold slack at FF and
-63.5 ps of setup at SS. The stage swaps each such buffer for the
smallest hold buffer that keeps 12 ps of hold at TT and FF. The smaller
buffers are narrower than HB4xp67, so the swap leaves every cell in
place.

The first placement of the result pins spread them over the whole east
half of the north edge (revb-dev-1). The maintenance partition ends
0.73 um below the north edge, so the 83 nets whose pins stood above it
had to run along that gap or over the partition on M7, and the route's first iteration
read 47,269 violations, against 3,940 in the third pass's ECO. It was
stopped. The pins now stand on the north edge of the north-east region,
x 248.98 to 309.28 um, as the specification's plan puts them, and the
first iteration read 3,675 (revb-dev-2). That run was stopped at its
second iteration, since with the sixth pass's ECO beside it the machine
had 2 GB of memory left.

The stage's own check (``make check-revb``, ``scripts/check_revision_b.tcl``)
counts the instances that the ECO added, moved or removed against 5% of
the revision A top's own instances (29,513 in the third pass, fill and
taps aside), and checks that the partitions are in place and the result
pins are on the north edge of the north-east region. Against the third
pass's placed top it fails, as it must::

   instances 21029: 8485 added, 11923 moved, 1 removed, 13 resized; 97.05% changed (limit 5.0%)
   FAIL 97.05% of the top's instances added, moved or removed, over 5.0%

Held against the revision A top itself, it failed on all 136 result pins,
which are then still on the east edge.

The sixth pass's revision B (revb-6) was started once its revision A
final stage had ended. Its route of the 202 nets that changed took four
iterations and left 52 markers, 19 of them M6 shorts, against 48 on
revision A. Extracted before its timing ECO it reads::

   [INFO FLW-0070] before the ECO: worst hold 3.4 ps, worst setup -80.4 ps, 10 slew or capacitance violations

The setup miss and the 10 pins are revision A's (section 3). Its timing
ECO added 29 cells, routed 56 nets again and left 39 markers::

   [INFO FLW-0073] after the ECO: worst hold 3.6 ps, worst setup -61.3 ps, 0 slew or capacitance violations

Its final stage reads -61.3 ps of setup at SS (TNS -71.2 ps), hold
+4.9 ps at FF, and the top's own registers at 479.3 to 632.6 ps at SS
against 478.6 to 631.0 ps on revision A: the clock tree's cells stay, but
the ECO's detailed route lays every wire again, the clock nets' too.

On it, ``make check-revb`` reads::

   instances 29419: 29 added, 0 moved, 0 removed, 35 resized; 0.10% changed (limit 5.0%)
   136 result pins checked
   check_revision_b: PASS

and the same check against the revision A top's placed database failed,
as it must.

Sign-off's logic group on revision B (signoff-revb-1) proves its netlist
equivalent to the synthesized netlist and to the RTL, and holds it to
revision A's routed top in ports, clock tree, logic and outline::

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  rtl          6 of 6 items passed, 104 s
   PASS  frozen       4 of 4 items passed, 334 s
   SIGNOFF PARTIAL ecmp_top_revb (not signed off): 6 passed

Its timing group (signoff-revb-2) had read four checks when this record
was written. No pin is over its slew or capacitance limit, and setup
misses on revision A's path and on three request inputs::

   PASS  electrical   13 of 13 items passed, 1340 s
   FAIL  slack        35 of 36 items passed, 1340 s
           fail setup/func/SS: -0.061339 ns (at least 0), u_result.stage_hash[112]_reg/QN to res_hash[48]_reg/D; 4 of 11453 endpoints miss

Three of the four endpoints are request input registers, which miss the
revision B input budget at SS: ``u_request.input_key[64]_reg`` by
14.8 ps, ``[71]`` by 2.1 ps and ``[359]`` by 1.4 ps. The stage had read
them at +10.4 ps or better on revision A's parasitics, with 12 ps of hold
kept at TT and FF; the timing ECO's hold repair and its route, or
sign-off's reference register, moved them. Which of these it was has not
been traced. Both misses are pending rows of revision B. The layout,
function and deck groups have not run on revision B.
