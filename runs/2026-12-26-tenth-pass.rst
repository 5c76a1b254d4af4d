.. ===========================================================================
.. 2026-12-26-tenth-pass.rst -- the top's last mend after its ECO
.. ===========================================================================

=================================================
Tenth pass: the top's last mend
=================================================

1 What the ninth pass's top left
================================

Sign-off of the ninth pass's top (run signoff-top-8) failed on one V4 cut
of ``clknet_0_core_clk_tap_net_6`` and left one pin 1.2 ps over the slew
limit. Both were read on the final database of eco-top-12:

- The two V4 cuts at x 8.149 to 8.195 and 8.197 to 8.243 um, y 93.877 to
  93.923 um, belong to the same clock tap net, 24 nm apart against the
  33 nm rule: the net comes up from M3 at the A pin of
  ``clkbuf_3_1__f_core_clk_tap_net_6`` and down from M5 to a short M4
  jog beside it. The ECO's router report names it among 1,178 markers,
  of which 926 are a clock net's double spacing (the tree's non-default
  rule) to a rail or a neighbour; sign-off holds those nets to the LEF's
  spacing. The third round's tear-up left the same markers on the same
  nets.
- ``detour_1_58210206/A`` is the far end of 45.4 fF of wire from
  ``place8582`` (BUFx3).

A probe of the same database at SS (run probe-s10, 2 threads) read the
slew at every data input pin of the partitions. The partitions' timing
views give those pins scalar setup and hold values and no transition
limit, so the top neither times a slow edge into them nor bounds it. 89
pins read over 150 ps and 19 over the kit's 320 ps: the update bus nets to
lanes 2 and 3 (up to 519.8 ps on ``upd_data[10]``, whose driver in the row
channel sends about 150 um of wire down the column channel and a branch
along the south strip to each lane's south edge), request key and seed
nets driven by INVx1 cells, and a few scan and slot nets. The top read
+53.4 ps of setup on the path that flat timing misses by 16.9 ps (run
flat-7), behind an INVx1 at 226.4 ps into ``u_lane3/req_seed[12]``.

Flat timing now counts pins over their slew limit. On the ninth pass's
sign-off outputs at SS (run flat-s10, a scratch folder) it failed as the
design stood: 21 pins, the worst ``u_lane3/hold3625/A`` at 521.5 ps (lane
3's first cell behind ``upd_data[10]``), 19 of them such first cells in
lanes 2 and 3, with setup -16.9 ps and hold +7.3 ps as in flat-7.

2 The mend stage
================

``flow/mend.tcl`` (stage 5_4_mend, top and revision B) reads the ECO's
database and the ECO's own extraction of it and, in one round:

1. gives each net over its slew or capacitance limit the strongest buffer
   as its driver, or beside its driver (the ECO's third-round step);
2. sizes up the driver of each partition input pin over 150 ps at SS, one
   step at a time, while each step lowers the pin's slew by 5% at least and
   leaves 5 ps of hold on every path through the cell; a net whose pins
   stay over 250 ps then gets a BUFx16f repeater at the middle of its
   loads, off the blocks;
3. takes the router's non-default rules off every net and tears up the
   nets that a marker of the ECO's route names alone;

then legalizes with unchanged cells locked, tears up the nets whose pins
changed, routes with the DRT-1231 retry, fills and writes the database. A
second session extracts it and lists the partition pins still over 150
ps. Stopped before routing on eco-top-12's final database (3 threads): 1
net over its limit, 85 partition pins over the budget, 218 nets with a
non-default rule and 13 nets named alone by a marker; 76 sizing steps, and
9 update bus nets with a repeater, legalized at the south mouth of the
column channel.

The first full trial of the stage on that database (3 threads) was
stopped in its route: beside the top's ECO it left under 3 GB of the
machine's 47 GB.

3 The top's ECO again
=====================

The ninth pass's ECO output had been deleted when eco-top-13 was stopped,
so the ECO ran again on route-top-11 with the flow of eco-top-12 (run
eco-top-14, ``make ecmp_top-eco`` at commit 2a3bee9, 12 threads, 21:20 to
23:11). Every FLW line of its log repeated eco-top-12's: the same two
DRT-1231 stops in round 1, 1,176 markers after rounds 1 and 2 and 1,178
after round 3, +27.2 ps of setup at SS, +4.1 ps of hold and one pin over
its slew limit. The procedures that the mend shares with the ECO were then
moved to ``flow/eco_procs.tcl`` with the same effect on the database, and
the stages' keys were written again for the new file contents without
running the stages (the lane's ECO, started by that key change, was
stopped in its extraction, before it wrote anything but its extracted
parasitics).

4 The mend's first round
========================

Run mend-top-1 (``make ecmp_top-final`` at commit 10fadd3, 12 threads,
23:14 to 23:32; peak 23.5 GB) on eco-top-14:

- ``net8582`` (over its limit at ``detour_1_58210206/A``) driven by a
  BUFx16f in place of ``place8582`` (BUFx3).
- 76 sizing steps on the drivers of the 85 partition pins over 150 ps, 41
  steps taken back (each on a pin that the step lowered by less than 5%;
  no step was taken back for hold).
- 13 update bus nets to lanes 2 and 3 got a BUFx16f repeater at the south
  mouth of the column channel, x 154.6 to 159.5, y 45.7 um.
- The non-default rule taken off 218 nets; 13 nets that an ECO marker
  named alone torn up; 133 nets whose pins changed routed again.

The route did not stop on a pin without an access point and ended with no
marker: 1,942 after its first iteration, 82, 43, 1, 1, and 0 after its
sixth. Extracted in the stage's second session::

    [INFO FLW-0129] after the mend: worst hold 4.0 ps, worst setup 27.0 ps, 1 slew or capacitance violations, 16 partition input pins over 150 ps

The pin over its limit is ``detour_1_77510399/A`` at 353.1 ps, at the end
of 57.1 fF from ``wire10793``, a BUFx16f, on a net that the round tore up
for a marker; the worst partition pins are ``u_lane2/upd_data[0]`` at 363.8
ps and ``u_lane3/upd_data[0]`` at 356.2 ps, on the net whose driver the
round sized to BUFx8 against parasitics that put it at 200.7 ps before it
was routed again, and ``u_maint/scan_in`` at 303.8 ps. The final stage
ran on this database (log top-13) before the second round was written:
28,340 cells, 73.3%.

5 The mend's second round and the final stage
=============================================

Run mend-top-2 (``make ecmp_top-final`` at commit 464cb5a, 12 threads,
23:42 to 00:04; peak 24.0 GB) read the first round's database and
extraction:

- ``net10790`` (``detour_1_77510399/A``, from a BUFx16f) got a repeater
  half way to its load, at x 97.3, y 44.0 um;
- the update bus nets ``net7386`` (``upd_data[0]``, 363.8 ps) and
  ``net7419`` (``upd_data[11]``, 252.4 ps) got repeaters at the south mouth
  of the column channel, and ``net9154`` (``u_maint/scan_in``, 303.8 ps)
  one half way to the partition's pin, at x 30.3, y 227.5 um;
- 8 nets routed again. The route did not stop on a pin without an access
  point and ended with no marker (224 after the first iteration, 0 after
  the sixth).

Extracted in the stage's second session::

    [INFO FLW-0129] after the mend: worst hold 4.0 ps, worst setup 27.0 ps, 0 slew or capacitance violations, 11 partition input pins over 150 ps
    [INFO FLW-0132] for another round: 0 (pins over their limit, and partition pins over 250 ps)

The 11 partition pins over the 150 ps budget are at 154.5 to 235.1 ps:
``req_slot`` of lanes 1 and 3, ``scan_in`` of lane 1, ``test_mode`` of
lane 3, ``upd_first``, ``upd_data[13]`` and ``upd_data[14]`` of lanes 2 and
3, and ``u_lane3/req_key[191]``. The final stage (log top-14) reads 28,344
cells at 73.3% and no pin over its slew or capacitance limit; its hold
figures (-5.5 ps at FF) come from a session that reads the SDC before the
parasitics, as its earlier figures did (-5.3 ps on eco-top-12).

6 Sign-off of the mended top
============================

Run signoff-top-9 (4 jobs, 00:06 to 01:33, ``--record``) on mend-top-2::

    PASS  electrical   13 of 13 items passed, 810 s
    PASS  slack        36 of 36 items passed, 812 s
    PASS  lvs          7 of 7 items passed, 951 s
    PASS  ir           2 of 2 items passed, 1192 s
    PASS  routing      6 of 6 items passed, 1480 s
    PASS  clocks       16 of 16 items passed, 1591 s
    PASS  mutants      2 of 2 items passed, 2493 s
    PASS  drc          3 of 3 items passed, 5215 s
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
            note: 75676 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ecmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check (lock, size, structure, design, equiv, crossings,
bench, grid, coverage, rtl, gatesim, placement, power, macros,
parasitics, corners, constrained, exceptions, sdc) passed as well. Its
figures: setup +27.0 ps and hold +4.0 ps (the worst over the corners),
545,380 um of wire, 221.55 mW, 23,284 timed endpoints. The mutant run's
survivors are 15, 23, 99 and 110 in the notes, as in the verification
plan, section 2. The DRC deck ran on 250 of the 1,247 windows, as in every
top sign-off.

7 Flat timing
=============

``make flat-timing`` on signoff-lane-15, signoff-maint-16 and signoff-top-9
(run flat-8)::

    FIGURE setup_wns_ps -11.2
    FLAT FAIL: setup slack -11.2 ps at SS
    FIGURE hold_wns_ps 7.3
    FIGURE slew_violations 0
    FIGURE core_clk_insertion_max_ps 550.1
    FIGURE core_clk_skew_ps 76.8
    FLAT FAIL SS: 1 failures
    FIGURE hold_wns_ps 3.0
    FIGURE slew_violations 0
    FIGURE core_clk_insertion_max_ps 372.2
    FIGURE core_clk_skew_ps 87.5
    FLAT PASS FF

No pin is over its slew limit at either corner (21 at SS before the mend,
run flat-s10), and the clock targets and hold pass. The run without lane
2's parasitics failed as it must. The 16.9 ps miss into lane 3 is gone;
setup now misses by 11.2 ps from ``lane_req_key[513]_reg`` through the
west strip's detour buffers, ``wire15624`` (a BUFx2 at 130.1 ps into 26.2
fF) and ``detour_1_55010174`` to ``u_lane1/req_key[193]``, and then four of
lane 1's own input hold buffers and its input buffer (231 ps inside the
lane) to ``u_lane1/input_key[193]_reg``. The top reads +27.2 ps on the
same path, where the lane's timing view gives that pin a scalar setup of
70.2 ps; the second miss is -2.1 ps. Both are top paths into a lane whose
views hide the lane's input hold buffers; no flow step holds such paths
to a margin of their own.

8 Revision B
============

``make revb-final`` on mend-top-2 (run revb-8, 12 threads, 00:08 to 01:23,
beside signoff-top-9 at a lower priority):

- The chip-floorplan ECO (``flow/revision_b.tcl``) read the revision B
  budgets on revision A at +46.9 ps for the request inputs and +296.8 ps
  for the result outputs at SS, made one input buffer a hold buffer on the
  one input short of hold (13.5 ps of hold at FF after), put the 136
  result pins on the north edge from x 249.14 to 284.56 um, and routed 138
  nets again: 547 markers after the first iteration, 0 after the third, no
  stop on a pin without an access point (peak 20.5 GB).
- The timing ECO read +27.0 ps of setup, +4.0 ps of hold and no pin over
  its limit, added 3 hold cells, routed 6 nets again with no marker, and
  ended at +4.5 ps of hold.
- The mend's first round sized one driver and routed 2 nets again; its
  second round changed nothing and ran a route that found no marker; both
  extractions read no pin over its limit and 10 partition pins over 150
  ps.
- The final stage: 28,347 cells, 73.3%.

``make check-revb`` (run check-revb-3): 28,349 instances, 3 added, 1
moved, 2 resized, 0.01% changed against the 5.0% limit, the 136 result
pins in place; against the top's placed database the check failed as it
must.

9 Hand-off views
================

``make handoff`` (run handoff-3, 4 threads, 01:37 to 01:42) wrote the
views of both revisions from mend-top-2 and revb-8. Each abstract passed
its check (M1 to M6 blocked over the outline, every chip M7 track free,
every signal pin on its side), and each whole-layer abstract failed it as
it must (its M7 obstruction blocks 1,485 chip tracks).

10 Own checks on the final databases
====================================

- ``make scan-shift`` on the final databases of signoff-lane-15,
  signoff-maint-16 and mend-top-2 (run scan-final-3): every chain of the
  three levels shifts its full length, and the cut and bypassed lane
  copies fail as they must.
- ``make vt-share`` (run vt-final-3): SLVT 0.87% of the lane's cells (108
  of 12,451), 1.66% of the maintenance partition's (207 of 12,461) and
  3.61% of the top's (1,024 of 28,330), within the 32% limit; the lane
  swapped to SLVT fails as it must.
- ``make check-final`` (run check-final-9) stops on the lane, 54.5% against
  54% with half a point either side, as its pending row says; the same
  script run by hand on the maintenance partition (53.3%) and on the
  mended top (73.3%) passed.

11 Sign-off of revision B
=========================

Run signoff-revb-3 (4 jobs, 01:26 to 02:51, without ``--record``, beside
flat-8, handoff-3 and the own checks) on revb-8::

    PASS  slack        36 of 36 items passed, 714 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  ir           2 of 2 items passed, 1220 s
    PASS  clocks       16 of 16 items passed, 1222 s
    PASS  routing      6 of 6 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  drc          3 of 3 items passed, 4894 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ecmp_top_revb: run once with --record, and commit it
    SIGNOFF FAIL ecmp_top_revb (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every design check passed (setup +27.0 ps, hold +4.5 ps, 556,720 um of
wire, 221.66 mW), electrical and the frozen table among them. The record
check failed because the run was made without ``--record`` and the
project's sign-off table has no row for revision B yet, so revision B is
not signed off; a full run with ``--record`` (about 80 minutes) was not
started, since it could not end within the session.

12 Continuous integration
=========================

``.ci/run`` on fresh clones with an empty HOME passed at commit 10fadd3
(run ci-21, about 7 minutes beside the top's ECO), at be88050 (ci-22, 335
s) and at 178df15 (ci-23, 348 s).
