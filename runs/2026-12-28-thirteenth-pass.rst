.. ===========================================================================
.. 2026-12-28-thirteenth-pass.rst -- a clean build of the committed flow on
.. a new machine, through the mend's further rounds
.. ===========================================================================

=====================================================
Thirteenth pass: a clean build through the mend
=====================================================

1 What this pass set out to show
================================

The twelfth pass's clean build (run clean-2) reached the mend's first
round and no further before its machine was replaced; the mend's further
rounds (``flow/mend_rounds.sh``) had not run on a routed top, and no clean
build's top had been signed off. This pass builds every level again from
an empty build folder on a new machine, at commit 9f75c44, with the same
thread counts (lane 8, maintenance partition 4, top 12).

2 The partitions (run clean-3)
==============================

``make -j2 build/signoff/ecmp_top.log`` started at 14:22. The lane was
routed and through its ECO by 14:45 and the maintenance partition by
14:55. Both repeated their signed-off runs to the tenth of a picosecond:

=====================  ===============  ===============  =================
Level                  Setup SS (ps)    Hold FF (ps)     Sign-off
=====================  ===============  ===============  =================
``ecmp_lane``          +15.4            +17.5            SIGNOFF PASS, record 18 of 18
``ecmp_maint``         +32.1            +17.0            SIGNOFF PASS, record 18 of 18
=====================  ===============  ===============  =================

With ``-j2`` both partition sign-off runs held make's two job slots while
the top's floorplan waited; make was stopped at 14:55 with the two
sign-off runs left to finish, their logs were moved into place by hand
when they had passed, and the top was built by
``make build/ecmp_top/6_final.done`` from 14:56.

3 The top's route and ECO
=========================

The top did not repeat clean-2 from its global route on:

=============  ===========================  ===========================
Stage          clean-2 (twelfth pass)       clean-3
=============  ===========================  ===========================
Global route   +50.7 / -3.2 / -13.3 ps      +16.7 / -4.1 / -7.9 ps
Detailed route 0 markers after 8            0 markers after 8
               iterations, 47 min           iterations, about 30 min
ECO start      -7.9 ps setup, -16.4 hold,   -12.3 ps setup, -22.8 hold,
               50 pins over their limit     59 pins over their limit
=============  ===========================  ===========================

(global route: setup at SS, hold at SS and at FF, on estimated
parasitics.) The stages before it run on the same inputs at the same
thread counts, and the partitions repeated exactly, so the top's
placement or tree differs from machine to machine; which stage first
differs was not found, since clean-2's intermediate reports were lost
with its machine.

The ECO (17:40 end):

==========  ==========================================================  ========
Round       Changes and result                                          Markers
==========  ==========================================================  ========
1           186 cells added (81 slew buffers, 104 hold buffers, 1 Vt    620
            swap), 373 nets routed again, one DRT-1231 stop
            (``u_request.profile_table[64]_reg/SE``) and a second
            attempt; after it: hold +4.1 ps, setup -37.5 ps, 16 pins
            over their limit
2           12 drivers sized up, 35 nets routed again, and the lane 3   620
            ``req_key`` detour buffers moved north; setup +3.1 ps,
            8 pins over their limit
3           8 slew nets given BUFx16f drivers, 13 delay buffers taken   620
            out for the port window (71.0 to 38.2 ps of the mean),
            22 cells, 67 nets; FLW-0113 on 366 nets
==========  ==========================================================  ========

::

    [INFO FLW-0073] after the ECO: worst hold 4.4 ps, worst setup 22.7 ps, 4 slew or capacitance violations

``detour_1_46010084``, the driver named in the failing sign-off of commit
979fa38 on two other machines, is one of the detour buffers that round 2
moved on the path to ``u_lane3/req_key[118]``: this build follows theirs,
not clean-2.

4 The mend
==========

``make`` ran the mend's first round (stage 5_4_mend) and then
``flow/mend_rounds.sh`` on stage 5_5_mend2, from 17:40 to 18:55. Each
round's report (FLW-0129, extracted, at SS, TT and FF):

========  =====================================================  =====  ======  =========  =========
Round     Changes                                                Hold   Setup   Pins over  Partition
                                                                 (ps)   (ps)    limit      pins over
                                                                                           150 ps
========  =====================================================  =====  ======  =========  =========
1         17 nets given a repeater (the update bus to lane 2     +4.1   +20.9   5          16
          among them), the non-default rules off 218 nets,
          144 nets routed again, 0 markers
2         3 drivers to BUFx16f, 3 repeaters, sizing for the      +4.1   +54.0   0          14
          setup margin into ``u_lane3/req_key[122]``
          (-29.1 ps under the margin before), 0 markers
3         1 repeater (``u_lane2/upd_data[12]``, 255.4 ps),       +4.1   +54.0   1          12
          0 markers; ``detour_route_1_17714861/A`` then read
          333.9 ps against 320
4         1 repeater on net15502, 0 markers                      +4.1   +53.3   0          12
========  =====================================================  =====  ======  =========  =========

After round 4 the count for another round was 0 and the rounds stopped.
Round 3 shows that a round can put a pin over its limit that the round
before had left within it; the rounds' limit of four was enough here, and
a build whose fourth round leaves a pin over would end with it.

The final stage (18:56)::

    setup_SS_wns_ps  53.3
    hold_SS_wns_ps   9.7
    hold_TT_wns_ps   7.4
    hold_FF_wns_ps   4.1
    core_clk_SS      403.9 470.2 554.8 85.0
    core_clk_FF      249.8 293.0 381.8 97.1
    cells            28278
    used_area_um2    88874.4
    utilization_pct  73.3

The layout picture ``runs/ecmp_top-final.png`` is this stage's.

5 The top's sign-off
====================

Run so-top-q1 (19:00 to 19:19, 6 jobs, ``--only`` with structure,
placement, parasitics, slack, electrical, corners, routing, clocks,
exceptions, constrained, sdc, macros, power, ir, levels and record; so no
sign-off) read the final database: 14 checks passed, and electrical and
record failed only on the two pending rows of commit 979fa38's clean
build, under which nothing now fails::

    FAIL  electrical   13 of 14 items passed, 493 s
            fail pending/slew/*: nothing fails under the pending row ecmp_top:electrical:slew/*: remove the row
    FAIL  record       13 of 14 items passed, 0 s
            fail pending/setup_slack_ns: nothing fails under the pending row ecmp_top:record:setup_slack_ns: remove the row
    figures: ... setup_slack_ns=0.053257 hold_slack_ns=0.004123 timed_endpoints=23284 ...

Both rows are removed from ``signoff/pending``. The recorded figures of
signoff-top-10 (+50.6 ps of setup, +4.0 ps of hold) hold for this
database within the record's bands, so ``runs/signoff.csv`` is kept.

A full sign-off at 8 jobs, started at 18:58 beside it, was stopped at
19:09, once the electrical row was seen to be stale; a second, started at
19:14, was stopped at 19:19 for the record row. A third, at 19:19, did
not start (``SIGNOFF ERROR: another run is using ... give another --out``:
the stopped run's folder). The fourth, from 19:27 at 14 jobs into a
folder of its own (run signoff-top-11), ended at 20:09 (42 minutes)::

    PASS  drc          3 of 3 items passed, 2324 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So the clean build's top is signed off at commit 9f75c44's flow, with
the pending list as it now stands.

6 Flat timing (run flat-10)
===========================

``make flat-timing`` with the partitions' sign-off runs of clean-3 and
the parasitics of so-top-q1 (19:29 to 19:44) passes at SS and fails at
FF::

    SS: FIGURE setup_wns_ps 18.0    FIGURE hold_wns_ps 9.7    FLAT PASS SS
    FF: FIGURE hold_wns_ps -13.9    FLAT FAIL: hold slack -13.9 ps at FF

No pin is over its slew limit at either corner; core_clk's skew is 79.1
ps at SS and 87.7 ps at FF, its latest arrival 554.8 ps at SS; the run
without lane 2's parasitics fails as it must. The five hold misses at FF:

==================  ================================================  ======
Start               End                                               Slack
==================  ================================================  ======
``scan_in[2]``      ``u_lane2/g_pool[0].u_pool_sram.wdata[26]_reg``   -13.9
``req_key[640]``    ``u_request.input_key[640]_reg``                  -10.7
``req_group[22]``   ``u_request.input_group[22]_reg``                 -9.4
``req_group[32]``   ``u_request.input_group[32]_reg``                 -8.8
``req_key[1158]``   ``u_request.input_key[1158]_reg``                 -8.4
==================  ================================================  ======

The top's own sign-off checks (so-top-q1, signoff-top-11) read hold at
+4.1 ps on the same database. The first path ends inside lane 2, behind
its update word's clock gate, which the lane's timing view does not show
the top; the other four end on top-level request registers, where flat
timing and the top's sign-off read the same cells and wires. The two
runs refer the request ports' budgets to different clock pins: the top's
sign-off to ``profile_data[1]_reg/CLK`` (its effective SDC at FF, where
``req_key[640]`` reads +8.9 ps of hold and ``req_group[22]`` +10.2 ps),
flat timing to ``lane_req_key[4]_reg/CLK``, at 252.6 ps at FF in its
hold report. Both name it by sign-off's ``at_mean_arrival``, over
different netlists; why they settle on different registers, and which a
chip's budget should use, was not found. Flat timing of the earlier machine's top (flat-9) passed at
+3.0 ps. The miss stands: the clean build does not pass ``make signoff``'s
flat timing.

7 What did not run

==================

- Revision B was not built from this database, so no clean build of
  revision B has been signed off.
- The final checks of ``make signoff``
  (floorplan, channels, SLVT share, scan shift, four-state simulation,
  revision B's limits) and the hand-off views were not run on clean-3.


8 CI
====

Run ci-27: ``.ci/run`` on a fresh clone of commit d0e26c3 with an empty
HOME passed in 415 s (exit code 0), beside the top's sign-off checks.
