.. ===========================================================================
.. 2026-12-23-top-second-pass.rst -- the top's second pass, the port
.. budgets' reference, crossings, and the partitions' sign-off again
.. ===========================================================================

=====================================================================
The top's second pass: reference register, trunk, padding, ECO
=====================================================================

1 Runs
======

All runs of this record ran through make in the build folder, the top at 8
threads and the partitions at 4, from the commits named below. A second
checkout, cloned from the repository at commit "Top: trunk buffers 40 um
apart ..." into an empty folder, ran ``make -j2 signoff`` beside them
(run clean-1, section 9).

========================  ==========  ===========================================
Run                       Level       What
========================  ==========  ===========================================
signoff-lane-6            ecmp_lane   sign-off after the ECO stage changed
signoff-maint-6           ecmp_maint  sign-off after the ECO stage changed
crossings-1               ecmp_top    ``signoff run --only crossings`` on the
                                      netlist of eco-top-2
flat-test                 all levels  flat timing's bad input, fixed script
cts-top-14                ecmp_top    clock tree, trunk buffers 40 um apart
grt-top-19                ecmp_top    global route, slew repair after the
                                      second route
route-top-4               ecmp_top    detailed route, bounded at 20 iterations
eco-top-3                 ecmp_top    timing ECO, SDC read after the SPEF
signoff-top-2             ecmp_top    sign-off in both modes
flat-2                    all levels  flat timing at SS and FF
clean-1                   all levels  ``make -j2 signoff`` from a clean checkout
========================  ==========  ===========================================

2 Why sign-off read hold 19.6 ps worse than the flow
====================================================

Sign-off read -16.7 ps of hold at FF on 211 request inputs (run
signoff-top-1), where the flow's ECO read +2.9 ps with SS, TT and FF
loaded. The two reports of req_key[1114] to u_request.input_key[1114]_reg
agree to 0.1 ps on every cell and wire of both paths; only the reference
register of the input delay differs: ``entry_slot_reg`` at 382.4 ps in the
flow, ``lane_req_key[347]_reg`` at 359.6 ps in sign-off. The port budgets
take as reference the register nearest the mean clock arrival
(``at_mean_arrival`` of signoff's SDC helper), chosen when the SDC is
read. Sign-off reads the SDC after its SPEF; the ECO read it before the
SPEF, so it chose on no parasitics at all. Probes on the routed database
of eco-top-2 with the flow's own extraction (openroad, FF only or SS, TT
and FF):

.. code-block:: text

   SDC before SPEF, FF only   u_request.input_key[1114]_reg/D   446.38  452.44    6.07 (MET)
   SDC after SPEF, FF only    u_request.input_key[1114]_reg/D   446.38  429.64  -16.74 (VIOLATED)

The number of corners loaded did not matter (the first line reads the
same with three). The ECO now reads the SDC after the SPEF. The
maintenance partition then read +20.9 ps of hold before its ECO (it read
+18.0 before) and passed its database unchanged; the lane read -20.3 ps
(-20.5 before) and was repaired with 10 cells to +9.5 ps as before. Their
sign-off runs on the rebuilt GDS (signoff-lane-6: SIGNOFF PASS;
signoff-maint-6: SIGNOFF OPEN, on ir only) read the same figures as
signoff-lane-5 and signoff-maint-5.

The clock tree, global route and final report stages still read the SDC
before their parasitics (the clock tree stage of the top now estimates
them first, at the end of its own tree procedure). Their hold figures on
port paths are therefore not sign-off's; the ECO's are. This is listed
as a weakness.

A helper that turned the budgets into numbers at the binding corner was
tried and dropped: a number is fixed when the SDC is read, and the flow's
stages read the SDC before their parasitics, so it took the arrivals of an
unloaded tree (data arrival 252.1 ps where the reference pin gave 452.4).

3 Crossings (run crossings-1)
=============================

The top's configuration now lists its crossings: the FIFOs' Gray pointers
and the reset handshakes as synchronisers, the raw reset pins as resets,
and the FIFO words as qualified by the pointer synchronizers.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 90 s
           fail pending/unlisted/func: nothing fails under the pending row ecmp_top:crossings:unlisted/func: remove the row

The row was removed; in signoff-top-2 crossings passes 8 of 8 items.

4 Flat timing's bad input (run flat-test)
=========================================

The unannotated drivers are now looked up as a pin, then as a port whose
net bears its name; a name that is neither counts as a failing driver. The
run with lane 2's parasitics left out now ends by the script's own
verdict:

.. code-block:: text

   FLAT FAIL: 430 drivers are partly annotated
   drivers without parasitics: 12453 listed, 12499 with a load, 0 not found
   FLAT FAIL: 12499 drivers with a load have no parasitics
   FIGURE hold_wns_ps -51.6
   FLAT FAIL FF: 4 failures

5 Clock tree and global route (runs cts-top-14, grt-top-19)
===========================================================

Three causes from the first pass went into this one.

- The trunk buffer ``core_clk_trunk_89`` drove 20 trunk and pad buffers
  over some 190 um of M4 and M5 (80 fF): its loads read 357 ps of slew at
  SS at global route (limit 320) and its farthest load 117 ps of wire
  delay at FF extracted. The trunk's buffers now stand 40 um apart, not 90.
- 38 pins were over the slew limit at the end of global route in
  grt-top-18, 19 on the trunk and 15 at detour buffers of request feeds:
  the second, full global route of the top sends nets other ways than the
  one that repair saw. Slew and capacitance are now repaired once more on
  the second route's parasitics, with 20% margin.
- 145 of route-top-3's 176 markers lay at x 11 to 15.5 um, y 136 to 148 um
  of the west strip, end-of-line keep-outs, shorts and spacing on M2 and
  M3 at abutted pins (988 logic cells, 283 hold buffers and 201 input
  buffers at 57% of x 10 to 20 um, y 130 to 160 um). Every legalization of
  the top now keeps one free site right of each cell; on cts-top-13's
  database that moved cells 0.3 um on average (6.1 um at most), for 1% of
  wire length, with fillers and check_placement clean.

The clock tree stage inserted 3,601 hold buffers (4,195 in cts-top-13).
The tool's lines at the end of global route, grt-top-19 against the same
lines of grt-top-18:

.. code-block:: text

   grt-top-19
   core_clk   FF     registers    4530    354.7    409.6    464.6     57.6    109.9
   core_clk   SS     registers    4530    568.8    640.3    744.2     80.6    175.3
   [INFO FLW-0050] setup SS worst slack 17.033154
   [INFO FLW-0050] hold SS worst slack -24.378332
   [INFO FLW-0050] hold FF worst slack -27.799208
   7 pins over the slew limit (worst detour_1_88911234/A 423.99 ps)

   grt-top-18
   core_clk   FF     registers    4530    320.2    415.6    492.0    126.1    171.8
   core_clk   SS     registers    4530    524.7    595.8    701.0     97.2    176.3
   [INFO FLW-0050] setup SS worst slack 3.533174
   [INFO FLW-0050] hold FF worst slack -31.971758
   38 pins over the slew limit

Skew at FF halved and the slew misses fell from 38 to 7, but the
registers' latest arrival at SS rose by 43 ps: the trunk has more than
twice the buffers, each about 20 ps at SS, and the padding pads every
branch up to the latest. The overflow was 2 after the first route and 0
after the repair (``0 / 0 / 0``).

6 Detailed route (run route-top-4)
==================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15655.   (after iteration 0)
   [INFO DRT-0199]   Number of violations = 1196.    (after iteration 3)
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 19.      (after iteration 20)
   [WARNING FLW-0062] detailed route leaves 19 markers, carried on as the level allows (reports/5_2_route_drc.rpt)

Against route-top-3 (176 after iteration 12, 336 after iteration 9) the
route converged much further. Of the 19 markers, 12 are M6 shorts of top
nets against the partitions' M6 supply shapes at their edges (x 30.576,
163.829 and 175.824 um: lane_req_key[165], lane_req_key[1183], net7986,
detour_route_1_65_net15783), and 7 are M2 and M3 shorts and spacing at
x 6 to 12 um, y 132 to 150 um of the west strip.

7 The ECO (run eco-top-3)
=========================

.. code-block:: text

   [INFO FLW-0070] before the ECO: worst hold -28.8 ps, worst setup 16.2 ps, 43 slew or capacitance violations
   [INFO RSZ-0034] Found 61 slew violations.
   [INFO RSZ-0032] Inserted 473 hold buffers.
   [INFO FLW-0072] 532 cells added; the wires of 1066 nets are routed again
   [INFO DRT-0199]   Number of violations = 9220.
   [INFO DRT-0199]   Number of violations = 125.
   [WARNING FLW-0077] the ECO's detailed route leaves 125 markers, carried on as the level allows (reports/5_3_eco_drc.rpt)
   [INFO FLW-0073] after the ECO: worst hold 4.1 ps, worst setup -693.7 ps, 117 slew or capacitance violations

Read now as sign-off reads it, hold before the ECO was -28.8 ps, on the
request inputs at FF. Their registers are clocked early at SS and late at
FF: on the final database, u_request.input_key[745]_reg's clock arrives
579.9 ps (early) against its reference register's 655.9 ps (late) at SS,
while at FF u_request.input_key[726]_reg's arrives 442.8 ps (late)
against the reference's 358.0 ps (early). The request groups' branches
carry up to nine BUFx2 delay buffers, the reference's BUFx16f trunk
buffers over long wires, and the two scale differently from SS to FF; the
padding balances the groups at SS only. Each request input then needs
about 85 ps at FF.

The ECO put 473 HB4xp67 hold buffers on those inputs in the strip and
routed 1,066 nets again in 4 iterations. Their nets came out far longer
than their pins' distance: req_key[745] from its port at (0, 155.2) to
hold16597 at (15.0, 150.4) is a net of 35.4 fF, and hold16597 to hold14149
at (9.1, 145.0) one of 38.1 fF, with 909 ps of slew. Setup at SS fell to
-667.0 ps on req_key[745] (final report), with 117 pins over the slew or
capacitance limit and 125 markers.

The next pass needs the request groups balanced at FF as well as SS, so
that their inputs need no more than one hold buffer, and the ECO's new
cells routed where they stand.

8 Sign-off of the top (run signoff-top-2)
=========================================

The tool's last line and the failing groups:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed: 18 shorts
   OPEN  electrical   1 of 13 items passed: slew/func/SS 108 pins over; worst hold14339/A 1.102 ns
   FAIL  slack        33 of 37 items passed: setup/func/SS -0.69165 ns, req_key[745] to u_request.input_key[745]_reg/D; 50 of 11453 endpoints miss
                      pending/hold/*: nothing fails under the pending row ecmp_top:slack:hold/*: remove the row
   OPEN  routing      4 of 21 items passed
   OPEN  drc          3 of 7 items passed: M4.S.2 6, M6.AUX.3 8, V4.S.1-2-3 1
   OPEN  levels       1 of 2 items passed: ecmp_maint's run says OPEN
   SIGNOFF FAIL ecmp_top (not signed off): 23 passed; failed: slack; open: routing, drc, lvs, electrical, levels

Hold is met at every corner (+4.7 ps), and crossings passes. The stale
hold row was removed, so slack is now open on its setup row only.

Flat timing (run flat-2), tool's own lines:

.. code-block:: text

   FIGURE setup_wns_ps -695.6          (SS)
   FIGURE hold_wns_ps -11.0            (SS)
   FIGURE core_clk_insertion_max_ps 726.7
   FIGURE core_clk_skew_ps 111.6
   FIGURE hold_wns_ps -7.9             (FF)
   FIGURE core_clk_insertion_max_ps 458.2
   FIGURE core_clk_skew_ps 60.3
   FLAT FAIL FF: 3 failures            (bad input, lane 2's parasitics left out)

9 A clean checkout (run clean-1)
================================

``make -j2 signoff`` in a fresh clone, started at 19:39:55, niced,
beside the build folder's own runs (up to 14 threads of them) on 15 cores:

.. code-block:: text

   make signoff: 301 minutes at THREADS=4, SIGNOFF_JOBS=4
   ecmp_lane: SIGNOFF PASS
   ecmp_maint: not signed off
   ecmp_top: not signed off
   flat-timing: FAIL
   check-final: pass
   vt-final: pass
   scan-final: pass
   four-state-final: pass

The partitions' final databases, abstracts and SS and FF views are
byte-identical to the build folder's (md5); their SPEF differ in the date
line. The top's sign-off figures equal signoff-top-2's (setup -0.69165 ns,
hold +0.004726 ns), although its detailed route took other counts on the
way; its record check failed only because that clone held the figures
committed before signoff-top-2. The 301 minutes are an upper bound for an
idle machine.
