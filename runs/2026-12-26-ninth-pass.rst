.. ===========================================================================
.. 2026-12-26-ninth-pass.rst -- CREATE's broadcast order mended, laid out again
.. ===========================================================================

=================================================
Ninth pass: CREATE's broadcast order laid out
=================================================

1 Broadcast order of CREATE
===========================

CREATE filled the group's new block, scanned it and broadcast every word
before its descriptor. When the only member was down, the descriptor came
out with valid 0, but an unallocated group can carry a valid descriptor
that WRITE_DESC planted, and where that descriptor pointed at the block that
CREATE took, lookups read the new down buckets under it for one update
interval. The sequencer now sends the descriptor with valid 0 first in
CREATE too, as it does in WRITE_BUCKETS (polypore-ECMP interface, section
5.4). The bench run ``create_order`` gives the case: group 169 created on
block 0 with next hop 8334 and deleted, WRITE_DESC 0xC000 on group 168,
next hop 3034 set down, then CREATE of group 168 with 3034 alone, with
lookups on all four lanes in every cycle but the update slot.

==================  ======================================================
RTL                 ``create_order`` (``signoff --only bench``, ecmp_maint)
==================  ======================================================
commit 707f739      BENCH FAIL: lane 0 edge 11609: OK with next hop 3034,
                    which is down
commit b51ac0d      BENCH PASS: 784 lookups OK with next hop 8334, then
                    1,180 NO_LIVE_MEMBER
==================  ======================================================

2 Flow changes before the layout
================================

- The ECO's second round no longer moves a buffer onto a hardened block or
  an SRAM (FLW-0112), and no marker tear-up round is repeated when the
  markers name the same nets as before it (FLW-0113).
- The detailed route of the ECO and of revision B is retried on a pin
  without an access point (DRT-1231), with that pin's net torn up, three
  times in all (``flow/route_access.tcl``). Run drt-probe-2, on the
  eighth pass's final top read from disk: the route stopped on
  ``response_entry[140]_reg/SE`` as in drt-probe-1, the procedure tore up
  ``net9568``, and the route went on into its first iteration, where it was
  stopped by hand.

3 The maintenance partition
===========================

The maintenance partition was built again from its committed files on the
mended sequencer (run maint-10): 9,542 cells after synthesis, 12,461 routed,
53.3% utilization. Its routed database met every margin, so the ECO passed
it unchanged::

    [INFO FLW-0070] before the ECO: worst hold 17.0 ps, worst setup 32.1 ps, 0 slew or capacitance violations
    [INFO FLW-0071] every corner meets its margin; the routed database passes unchanged

Its outline follows its cell area, which fell with the new netlist: 217.566
um wide against 217.836, and its pins moved by 0.096 um. The top was
therefore built again from its floorplan (section 4), and the top's
synthesis, which reads the partitions as black boxes, gave the same netlist
as before.

Its sign-off (run signoff-maint-16, 3 jobs, 13 minutes, ``--record``)
passed::

    SIGNOFF PASS ecmp_maint: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup at SS is +32.1 ps, hold at FF +17.0 ps, clock skew 28.5 ps. The
mutant run caught 27 of 30 and 17 of 20 in control logic, with the same
survivors as before (4, 19 and 27; verification plan, section 2).

4 The top on the new maintenance partition
==========================================

The top was built again from its floorplan (make ``ecmp_top-final``, log
top-12). Global route (run grt-top-31) left no overflow in its congestion
table and read +50.7 ps of setup at SS, and -3.2 ps at SS and -13.3 ps at
FF of hold on estimated parasitics. Detailed route (run route-top-11) ended
with no marker after 6 iterations in 25.7 minutes at 12 threads (peak 18.4
GB).

The ECO (run eco-top-12, at commit 429672d) read the extracted database at
-11.6 ps of setup at SS, -17.4 ps of hold and 50 pins over their slew or
capacitance limit. Its rounds:

==========  ===========================================================  ==========
Round       Changes                                                      Markers
==========  ===========================================================  ==========
1           71 slew buffers and 75 hold buffers, 296 nets routed again;  1,176
            the route stopped twice on DRT-1231
            (``u_request.profile_table[64]_reg/SE``,
            ``u_command_fifo.storage[59]_reg/SE``) and ran again
2           10 drivers sized up, 20 nets routed again                    1,176
3           5 drivers replaced by BUFx16f; 13 delay buffers taken out    1,178
            for the port window (registers from 67.6 to 39.2 ps of the
            mean at worst), 23 hold buffers; 63 nets and the 358
            routable nets that the markers named routed again
==========  ===========================================================  ==========

After the third round the ECO read +27.2 ps of setup at SS, +4.1 ps of hold
and one pin over its limit. The route's markers came from its stops: the
first attempt stood at 603 markers after two iterations when it stopped, the
third began at 6,073, and the four iterations that the top's ECO allowed
left 1,176, mostly spacing to the rails on M1 and M2 (937 of them Metal
Spacing, 93 shorts), on clock tap nets and signal nets that the ECO had not
touched. Tearing up the marker nets in the third round left the same markers
on the same 371 nets, so the new rule stopped the tear-up rounds there
(FLW-0113). The final stage reads 28,327 cells at 73.3%, and registers at
401.2 to 549.9 ps at SS with 83.8 ps of skew (96.8 ps at FF).

The route on the ninth pass's routed top before its ECO, read back with
nothing changed (run drt-probe-3, stopped by hand in its first iteration),
passed pin access without a stop, where the final database of the eighth
pass had stopped at once (drt-probe-1): the stops come with the ECO's
changes.

5 Sign-off of the ninth pass's top
==================================

Run signoff-top-8 (4 jobs, 81 minutes, ``--record``) on eco-top-12::

    OPEN  electrical   11 of 13 items passed, 580 s
          fail slew/func/SS: 1 pins over; worst detour_1_58210206/A 0.3212 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst detour_1_58210206/A 0.3212 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 581 s
    PASS  lvs          7 of 7 items passed, 820 s
    PASS  clocks       16 of 16 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1301 s
    FAIL  routing      5 of 13 items passed, 1621 s
          fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt:
          clknet_0_core_clk_tap_net_6 at 8.196 93.900 um
          (and the 7 rows of signoff-top-7 that nothing fails under)
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 2349 s
    FAIL  drc          3 of 11 items passed, 4748 s
          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (8.20, 93.90) in ecmp_top
          (and the 7 rows of signoff-top-7 that nothing fails under)
          note: the deck ran on 250 of the die's 1247 windows
    FAIL  levels       1 of 2 items passed, 0 s
          fail ecmp_lane: build/signoff/ecmp_lane/report.json says PASS, but changed
          since: rtl/ecmp_maint_sequencer.sv
    SIGNOFF FAIL ecmp_top (not signed off): 25 passed; failed: routing, drc,
    levels; open: electrical

Setup is +27.2 ps at SS, hold +4.1 ps, the port window 39.7 ps against 50,
register skew 87.4 ps, static drop 1.12%, and the mutant run caught 28 of 30
and 18 of 20 in control logic (survivors 15, 23, 99 and 110, as in the
verification plan, section 2). Where the router reports 1,178 markers,
sign-off, which holds nets with a non-default rule to the LEF's own
spacing, finds one error, on a clock tap net. The wide-rule violations of
signoff-top-7 are gone, and the slew pins fell from 3 to 1, 1.2 ps over.
The levels check fails because the lane's bench runs the whole RTL, so the
lane's sign-off of the eighth pass no longer stands for the new sequencer;
the lane was signed off again (section 7).

6 The route run again with the full iteration count
===================================================

Run eco-top-13 gave a route run again after a DRT-1231 stop the level's 20
iterations (commit 044d1d0). On the same routed top it repeated eco-top-12's
two stops at the same pins, and the third attempt held at 1,176 markers
from its fourth iteration to its twentieth, the count at which eco-top-12
had ended its bounded route. It was stopped in its second round and the
change reverted (commit 51c2c80). Make deleted its unfinished ECO output, so
the top's ECO stage runs again on the next build; the final stage and
sign-off of this pass are eco-top-12's.

The ECO's incremental global route wrote its congestion report (one item of
overflow 1 at x 8.0, y 236.0 um) under a name of unprintable characters in
the working folder, not under the name given; the files were deleted.

7 Flat timing and the lane
==========================

``make flat-timing`` on signoff-lane-14, signoff-maint-16 and the
parasitics of signoff-top-8 (run flat-7)::

    FLAT FAIL: setup slack -16.9 ps at SS
    FIGURE hold_wns_ps 7.3
    FIGURE core_clk_insertion_max_ps 549.9
    FIGURE core_clk_skew_ps 76.9
    FIGURE hold_wns_ps 2.9
    FIGURE core_clk_insertion_max_ps 372.1
    FIGURE core_clk_skew_ps 87.4
    FLAT PASS FF

The clock targets (595 ps, 100 ps) are met at both corners and hold passes
at both; the run without lane 2's parasitics failed as it must. The setup
miss runs from ``lane_req_seed[108]_reg`` in the west strip through 470 ps
of top-level wire and buffers, an INVx1 that drives the lane's pin at 226.5
ps of slew, and six of lane 3's own input hold buffers to
``u_lane3/input_seed[12]_reg``.

The lane's layout is the eighth pass's. Signed off again on the new RTL
(run signoff-lane-15, 8 jobs, 6 minutes, ``--record``) it passed, with the
same figures as signoff-lane-14 (+15.4 ps setup at SS, +17.5 ps hold,
54.54%) and 28 of 30 mutants caught (19 of 20 in control)::

    SIGNOFF PASS ecmp_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The top's levels check alone then passed (run top-levels-1)::

    PASS  levels       2 of 2 items passed, 15 s

8 Own checks on the final databases
===================================

- ``make scan-shift`` on the final databases of signoff-lane-15,
  signoff-maint-16 and eco-top-12 (run scan-final-2): every chain shifts
  its full length, and the cut and bypassed lane copies fail as they must.
- ``make vt-share`` (run vt-final-2): SLVT 1.66% of the maintenance
  partition's cells (207 of 12,461) and 3.62% of the top's (1,024 of
  28,313), within the 32% limit; the lane swapped to SLVT fails as it must.
- ``make check-channels`` on grt-top-31 (run channels-2): every cut within
  its routable tracks, the fullest the south end of the column channel (454
  nets, 81% of 560).
