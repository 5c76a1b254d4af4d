.. ===========================================================================
.. 2026-12-27-eleventh-pass.rst -- a setup margin for the top's paths into
.. partition inputs
.. ===========================================================================

=================================================
Eleventh pass: setup margin into partition inputs
=================================================

1 What the tenth pass left
==========================

Flat timing of the tenth pass (run flat-8) missed setup at SS on two paths
from top registers into lane inputs, where the top's own timing, which
reads the lanes' timing views, had them met:

=====================================================  ========  =========
Path                                                   Top       Flat
=====================================================  ========  =========
``lane_req_key[513]_reg`` to ``u_lane1/req_key[193]``  +27.0 ps  -11.2 ps
``lane_req_key[1212]_reg`` to ``u_lane3/req_key[252]`` +39.4 ps  -2.1 ps
=====================================================  ========  =========

The next flat paths read +11.6, +18.0 and +18.3 ps. At the top, with the
final database and extraction of mend-top-2 at SS (run probe-s11a,
4 threads), 2 partition input pins had less than 40 ps of setup slack,
3 less than 60 ps and 8 less than 80 ps.

2 The lane's view at one input pin
==================================

A probe of the routed lane alone (run probe-s11b: the lane's final database
and extraction at SS, the constraints that its views are written from)
timed ``req_key[193]`` to ``input_key[193]_reg/D``: 209.6 ps of data delay
through three hold buffers, the input buffer and a fourth hold buffer,
25.8 ps of setup, and the register's clock 147.4 ps after the clock pin.
That gives 88.0 ps for the pin's setup value with an ideal edge; the
lane's SS view gives 70.24 ps (rise). The capture clock of the path reads
the first clock buffer 29.0 ps where the launch side of the same report
reads it 32.7 ps, so the view takes the register's late clock arrival:
about 18 ps in the partition's favour. With the 64 ps edge that the top
gives the pin, the same path reads 21.6 ps more (the first hold buffer
61.5 ps against 40.2). write_timing_model, run again in the same session
with a 64 ps input transition on every input, gave 79.73 ps for the pin:
the view's single value holds for one edge only.

Together, about 40 ps: flat timing read the two paths 38.2 and 41.5 ps
worse than the top.

3 The margin
============

The mend's second round (``flow/mend.tcl``, step 2c) now gives the
partitions' ``core_clk`` pins the SDC's setup uncertainty of core_clk and
50 ps more, so that a path into a partition input pin misses setup unless
it has 50 ps of slack, and runs ``repair_timing -setup -sequence
sizeup,swap`` on the paths that miss; no cell is added or taken out, so the
detour buffers stay. A hold miss that the sizing brings would stop the
stage. Its report session reads the margin again after extraction. The
plan (section 9.6) gives the margin.

The same probe confirmed that a pin's uncertainty replaces its clock's on
the partitions' clock pins: with 70 ps on them, the top read -13.0 ps on
``u_lane1/req_key[193]`` (+27.0 with the clock's 30 ps) and -0.6 ps on
``u_lane3/req_key[252]``.

4 The mend's second round again
===============================

Run mend-top-3 (``make build/ecmp_top/5_5_mend2.odb`` on mend-top-2's first
round, 12 threads, 03:22 to 03:46; peak 23.6 GB). The first round's key
was renewed by hand: the change reaches only the second round, and the
first round's database was kept. The round mended what mend-top-2's did
(one net over its limit from a BUFx16f, three partition pins over 250 ps)
and::

    [INFO FLW-0133] 5 partition clock pins get 50.0 ps more setup uncertainty; 2 partition input pins miss setup under it
    [INFO FLW-0134] u_lane1/req_key[193] at -23.0 ps under the margin
    [INFO FLW-0134] u_lane3/req_key[252] at -10.6 ps under the margin
    [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0135] after sizing for the margin: 0 partition input pins miss it, worst hold 4.0 ps (4.0 ps before)

14 nets were routed again; the route ended with no marker (315 after the
first iteration, 0 after the sixth). Extracted in the stage's second
session::

    [INFO FLW-0129] after the mend: worst hold 4.0 ps, worst setup 50.6 ps, 0 slew or capacitance violations, 11 partition input pins over 150 ps
    [INFO FLW-0133] 5 partition clock pins get 50.0 ps more setup uncertainty; 0 partition input pins miss setup under it

The top's worst setup without the margin rose from 27.0 to 50.6 ps. The
final stage (log final-top-mend3) reads 28,344 cells at 73.3%; its hold
figures (-5.5 ps at FF) come, as before, from a session that reads the SDC
before the parasitics.

5 The models' clock tree paths
==============================

The FF timing models of runs handoff-1 and handoff-3 gave the top's
``core_clk`` a minimum clock tree path above the maximum. A probe of the
final database of mend-top-3, whose clock tree is the tenth pass's (run
probe-s11c, one OpenROAD session a corner at 2 threads, the constraints
that handoff-3 wrote its models from, the final extraction), ran
``report_clock_latency -include_internal_latency`` with the constraints'
derates and again with the derates taken off. Without the derates it
gave the models' figures:

======  ============================================  ============================================
Corner  Minimum (rise)                                Maximum (rise)
======  ============================================  ============================================
SS      415.8 ps, ``lane_req_key[110]_reg``           515.8 ps, ``maint_cmd_data[1]_reg``
FF      250.8 ps, ``lane_req_key[1032]_reg``          232.1 ps, ``u_maint/core_clk``, and 132.5 ps
                                                      of internal latency that the model leaves out
======  ============================================  ============================================

The models' SS figures are 415.75 and 515.78 ps, and their FF figures
250.79 and 232.08 ps. At FF the maintenance partition's clock pin is the
latest sink without the partition's own tree, and it comes before the
earliest top register. The integration notes (section 1) say so.

6 Revision B of the tenth pass signed off
=========================================

Run signoff-revb-4 (``signoff run signoff/ecmp_top_revb.toml -j 4
--record``, 03:18 to 04:57) on revb-8, the revision B made from the tenth
pass's top (mend-top-2). Its frozen check read revision A's final database
at 03:22, before mend-top-3 wrote a new one::

    PASS  frozen       4 of 4 items passed, 253 s
    PASS  slack        36 of 36 items passed, 829 s
    PASS  lvs          7 of 7 items passed, 1113 s
    PASS  routing      6 of 6 items passed, 1873 s
    PASS  drc          3 of 3 items passed, 5868 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecmp_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +27.0 ps and hold +4.5 ps; 221.7 mW. The DRC deck ran on 250 of
1,247 windows, as in signoff-revb-3. Revision B of the tenth pass is
signed off; the eleventh pass makes it again from mend-top-3 (section 7).

7 Revision B made again
=======================

Run revb-9 (``make revb-final`` on mend-top-3, 12 threads, 03:50 to 05:12;
route peak 20.7 GB). The revision B budgets read +46.9 ps on the request
inputs and +296.8 ps on the result outputs at SS before its route; one
input buffer became a hold buffer, the 136 result pins stand on the north
edge from x 249.14 to 284.56 um, and 138 nets were routed again. The ECO
added 3 cells and routed 6 nets again (worst setup 40.1 ps, hold 4.5 ps).
The mend's first round sized one driver of a partition input pin and took
the step back, since it did not lower the pin's slew enough
(``u_lane3/upd_first`` at 160.6 ps), and routed 2 nets with no marker left.
The second round found no partition input pin under the setup margin and
nothing else to change, and routed with no marker::

    [INFO FLW-0133] 5 partition clock pins get 50.0 ps more setup uncertainty; 0 partition input pins miss setup under it
    [INFO FLW-0129] after the mend: worst hold 4.5 ps, worst setup 40.1 ps, 0 slew or capacitance violations, 10 partition input pins over 150 ps

The final stage reads 28,347 cells at 73.3%.

8 Flat timing
=============

Run flat-9 (``make flat-timing`` on signoff-lane-15, signoff-maint-16 and
the parasitics of signoff-top-10)::

    FIGURE setup_wns_ps 11.6
    FIGURE hold_wns_ps 7.3
    FIGURE slew_violations 0
    FIGURE core_clk_insertion_max_ps 550.1
    FIGURE core_clk_skew_ps 76.8
    FLAT PASS SS
    FIGURE hold_wns_ps 3.0
    FIGURE slew_violations 0
    FIGURE core_clk_insertion_max_ps 372.2
    FIGURE core_clk_skew_ps 87.5
    FLAT PASS FF

Flat timing passes at SS and FF. The worst setup path at SS is
``lane_req_key[1076]_reg`` to ``u_lane3/input_key[116]_reg`` at +11.6 ps,
the path that the mend's repair left 0.6 ps over the margin (+50.6 ps at
the top): about 39 ps between the top and flat timing, as on the two
paths of section 1. The run with lane 2's parasitics left out failed, as
it must (430 drivers partly annotated, 13,422 with no parasitics). The
``flat_timing`` row of ``signoff/pending`` is removed.

9 Own checks, hand-off views and port arrivals
==============================================

- ``make check-revb`` on revb-9 (run check-revb-4): 28,349 instances, 3
  added, 1 moved, 2 resized (0.01% against 5%), 136 result pins checked,
  ``check_revision_b: PASS``.
- ``make handoff`` on mend-top-3 and revb-9 (run handoff-4, 4 threads):
  both abstracts pass the abstract check (1,554 signal pins, 162 M7 pin
  shapes, 1,486 chip tracks free) and both whole-layer abstracts fail it,
  as they must. The SS and FF models give ``core_clk`` the clock tree
  paths of handoff-3 (415.75 and 515.78 ps at SS, 250.79 and 232.08 ps at
  FF).
- ``make port-arrivals`` (run integ-2, 4 threads; new,
  ``scripts/port_arrivals.tcl``): the clock arrival at the port registers
  of both revisions, one session a corner. Revision A at SS: request
  input registers 449.9 ps on average (437.9 to 475.8), result output
  registers 449.7 ps, against the core_clk reference of 462.8 ps over
  4,532 registers; at FF 274.2, 324.9 and 288.1 ps. The integration notes
  (section 3.2) give the table.
- ``make scan-shift`` on the final databases of signoff-lane-15,
  signoff-maint-16 and mend-top-3 (run scan-final-4): every chain shifts
  its full length (lanes 1,052, maintenance 1,036, top chains 5 to 7 of
  2,260, 2,260 and 400 flops) and both faulted copies of the lane fail.
- ``make vt-share`` (run vt-final-4): SLVT 0.87% of the lane's cells,
  1.66% of the maintenance partition's and 3.62% of the top's (1,025 of
  28,330); the lane swapped to SLVT fails, as it must.
- ``make check-final`` (run check-final-10) stops on the lane at 54.5%,
  as its pending row says. The same script by hand on the final databases
  of the maintenance partition (53.3%) and the top (73.3%) passes.

10 Sign-off of the margined top
===============================

Run signoff-top-10 (``signoff run signoff/ecmp_top.toml -j 4 --record``,
04:58 to 06:41, beside revision B's route and sign-off) on mend-top-3. A
first start at 03:51 was stopped after 15 minutes, when the machine's free
memory fell to 4 GB with two sign-off runs and revision B's route at once::

    PASS  electrical   13 of 13 items passed, 817 s
    PASS  slack        36 of 36 items passed, 819 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  lvs          7 of 7 items passed, 1049 s
    PASS  clocks       16 of 16 items passed, 1358 s
    PASS  ir           2 of 2 items passed, 1659 s
    PASS  routing      6 of 6 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 6170 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +50.6 ps at SS (+27.0 on signoff-top-9), hold +4.0 ps (from
``profile_data[21]_reg`` to ``profile_data[3]_reg`` at FF), 221.6 mW on
the workload run at TT. The clock check reads the port registers at most
29.8 ps from the mean at SS and 39.7 ps at FF (``res_hash[11]_reg``)
against 50 ps, and the clock slew at most 57.0 ps against 60 ps at TT.
The static drop is 1.12% (7.81 mV) on VDD and 1.07% (7.50 mV) on VSS
against the top's 1.4%, fed over the 81 M7 pin shapes of each rail. The
DRC deck ran on 250 of 1,247 windows and found no marker.

A flow session at FF that reads the parasitics before the constraints, as
sign-off does (run probe-s11d, 4 threads), read the least hold of the
ports at +8.6 ps, from the request inputs into
``u_request.input_key[806]_reg``, and +37.1 ps on ``req_hold``. With the
constraints read before the parasitics, the reference register is chosen
from clock arrivals without parasitics, and the same session read -9.7 ps
on ``req_hold``; that order is not sign-off's. ``scripts/port_arrivals.tcl``
first read the constraints before the parasitics (run integ-2), so the
reference registers that it named were not sign-off's; it now reads them
after (run integ-3).

11 Sign-off of revision B
=========================

Run signoff-revb-5 (``signoff run signoff/ecmp_top_revb.toml -j 4
--record``, 05:13 to 07:09) on revb-9, with the frozen table against
mend-top-3::

    PASS  frozen       4 of 4 items passed, 261 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  lvs          7 of 7 items passed, 1135 s
    PASS  clocks       16 of 16 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  routing      6 of 6 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 6246 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecmp_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +43.5 ps and hold +4.5 ps; 221.7 mW. The port registers lie at most
29.8 ps from the mean at SS and 40.4 ps at FF (``res_hash[11]_reg``); the
static drop is 1.115% on VDD and 1.072% on VSS. The DRC deck ran on 250 of
1,247 windows and found no marker. Both revisions of the eleventh pass
are signed off, and their figures are in ``runs/signoff.csv``.

12 The models' output arcs and the read order
=============================================

The hand-off models are written from constraints read before the
parasitics (``flow/handoff.tcl``). A probe (run probe-s11e, 4 threads)
wrote revision A's FF model again from the same database, extraction and
constraints with the parasitics read first, and once more with a load of
0 on every output. Against handoff-4's FF model, all 1,393 input pins'
arcs were the same, and the arcs of all 163 output pins rose by about
7 ps (``res_hash[11]``: 393.89 against 386.75 ps rise at 1.44 fF;
``link_ready``: 438.38 against 431.57 ps); the load of 0 changed nothing.
A timing report to ``res_hash[11]`` read the same arrival, 413.7 ps with
the constraints' derates, in both orders and differed only in the
reference register of the output delay (``core_reset_north_n_reg`` with
the constraints first, a register of another branch with the parasitics
first). The output arcs therefore follow the constraints' reference
register. Which order gives the chip the right arcs was not settled; the
models were not changed, and the README lists it.

13 CI
=====

``.ci/run`` on a fresh clone with an empty HOME at commit 5145c1e (run
ci-24) passed in 388 s, and at commit 42cb364 (run ci-25) in 369 s.
