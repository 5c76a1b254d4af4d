.. ===========================================================================
.. 2026-12-28-twelfth-pass.rst -- a test at the sequencer's order bound, and
.. a clean build of the committed flow
.. ===========================================================================

=====================================================
Twelfth pass: the order bound and a clean build
=====================================================

1 Two faults that every test passed
===================================

A clean build of commit 979fa38 on two other machines failed
``make signoff`` at the top, on items that ``signoff/pending`` does not
list::

    ecmp_top:electrical:slew/func/SS: 1 pins over; worst detour_1_46010084/A 0.4092 ns (at most 0.32)
    ecmp_top:electrical:slew/func/TT: 1 pins over; worst detour_1_46010084/A 0.3788 ns (at most 0.32)
    ecmp_top:electrical:slew/func/FF: 1 pins over; worst detour_1_46010084/A 0.3632 ns (at most 0.32)
    ecmp_top:electrical: 3 more items fail
    ecmp_top:record:setup_slack_ns: 0.006299, recorded as 0.050643 (within 0.02)

and the sequencer's order check changed from ``order > 4'd10`` to
``order > 4'd11`` (``rtl/ecmp_maint_sequencer.sv``, line 222) passed every
bench run. Those figures were not measured here; sections 3 and 4 give
what this pass's own clean build showed.

2 The order bound
=================

The bench planted orders over 10 only on unallocated groups, whose bucket
commands answer NOT_ALLOCATED before the order is read, so no run reached
the order check at its bound. The interface (section 5.2) gives the
outcome for an allocated group whose planted order is over 10; the
reference model stopped on such a group (ModelError) instead of carrying
it out. The model now answers the bucket commands with BAD_ARGUMENT and
DEFRAG with NOT_MOVED, skips the group in a replacement pass, and clears
its descriptor on DELETE without freeing its blocks. The ``status`` run
now ends with four groups (80 to 83, also lookup targets): it plants order
11 (valid 1), 15 (valid 0) and 12 (valid 1) on allocated groups and runs
the bucket commands, DEFRAG and a down and up event against them, plants
the legal order 10 on an allocated group and reads its first block, then
deletes the planted groups and reads the free count and the next CREATE's
base. A new run of its own was not possible: signoff's design check takes
at most 12 bench runs, and there are 12.

- The bench passes on the RTL (``signoff run signoff/ecmp_top.toml --only
  design,bench``: 16 of 16 items).
- Run mut-1, the same on a copy of the RTL with ``order > 4'd11``, fails
  the ``status`` run at the first READ_BUCKETS of the order-11 group::

      BENCH FAIL at 54869.000 ns, cycle 54869: response word 1 is 4000, expected 4003 (mask ffff)

- ``test_planted_order_over_10`` in ``tests/test_model.py`` checks the
  model's side and fails on the previous model (ModelError).
- Run fn-2 (``--only lock,design,bench,coverage,mutants`` on every level,
  3 jobs) passed at every level: coverage of the top 99.23% of lines and
  99.19% of branches (98.63% and 98.57% before), of the maintenance
  partition 99.06% and 99.06% (98.12% and 98.12%), of the lane 100%; the
  mutants 28 and 18 (top), 28 and 19 (lane), 27 and 17 (maintenance),
  with the same survivors as before (verification plan, section 2).

3 A clean build (run clean-2)
=============================

The machine was new, so ``make -j2 signoff`` at commit 979fa38 started
from an empty build folder (06:07, THREADS=4, the top at 12 threads).

- The partitions repeated the signed-off ones: the lane's ECO ended at
  +15.4 ps of setup and +17.5 ps of hold (signoff-lane-15: the same), the
  maintenance partition's at +32.1 and +17.0 ps (signoff-maint-16: the
  same), and both sign-off runs gave SIGNOFF PASS with the record check
  passing (18 of 18 figures).
- The top's global route repeated grt-top-31 to the tenth of a picosecond
  (setup +50.7 ps at SS, hold -3.2 ps at SS and -13.3 ps at FF on
  estimated parasitics).
- Its detailed route did not repeat route-top-11, although no input of the
  stage changed since that run: 10,412 markers after the first iteration,
  2 after the sixth and seventh, none after the eighth (route-top-11 had
  none after six), in 47 minutes against 25.7.
- The ECO began from other figures: -7.9 ps of setup at SS and -16.4 ps of
  hold (eco-top-12 and eco-top-14: -11.6 and -17.4 ps), with 50 pins over
  their limit as before; its first round added 138 cells (146 before).

So the detailed route is what does not repeat from machine to machine,
and every stage after it differs. The signed-off top (signoff-top-10) and
revision B (signoff-revb-5) were made on the earlier machine, and there
the mend's first round was mend-top-1's database, written by the script
of commit 10fadd3 and kept when the script changed (tenth pass, section
5; eleventh pass, section 4); a clean build runs the first round from the
current script.

4 The mend's later rounds
=========================

The mend's second round was its last, whatever its report counted for
another round (FLW-0132). ``flow/mend_rounds.sh`` now runs round 2 and
then rounds 3 and 4 on stage 5_5_mend2 while the round before counts
anything for another round, stops after a round that found nothing it
could mend (FLW-0122), and prints what is left. The count now includes
the partition pins that miss the setup margin. Checked with a stand-in for
openroad that writes the rounds' logs (counts 2, 1, 0; 2, 1, 1; 0; a round
with nothing to mend; and a report without its count, which fails the
stage); it has not run on a routed top.

5 Where the clean build stood at the end
========================================

The make that ran the build was stopped at 08:30, before the mend was
changed, and the ECO's session (07:57 to 10:22, 12 threads) was left to
finish. Its rounds:

==========  ==========================================================  ========
Round       Changes                                                     Markers
==========  ==========================================================  ========
1           138 cells added, 280 nets routed again; the route stopped   611
            once on DRT-1231
            (``u_request.profile_tst.profile_table[64]_reg/SE``, one of
            the two pins of eco-top-12) and ran again
2           6 drivers sized up, 12 nets routed again                    611
3           13 delay buffers taken out for the port window (registers   611
            from 66.0 to 38.6 ps of the mean at worst), 23 cells added,
            59 nets routed again; the markers named the same 348 nets
            as before the tear-up (FLW-0113)
==========  ==========================================================  ========

::

    [INFO FLW-0073] after the ECO: worst hold 5.0 ps, worst setup 12.5 ps, 1 slew or capacitance violations

eco-top-14 had ended at +27.2 ps, +4.1 ps and one pin over its limit,
with 1,178 markers. The mend's first round then ran from the current
script (run mend-top-4, ``make build/ecmp_top/5_4_mend.odb``, from
10:28).

Round 1 (mend-top-4) ended with make's exit code 0: 14 nets got
repeaters (the update bus to lane 2 and ``u_maint/scan_in``), 135 nets
were routed again, and the route ended with no markers. Its report::

    [INFO FLW-0129] worst hold 4.1 ps, worst setup 25.8 ps, 1 slew or capacitance violations, 14 partition input pins over 150 ps

The further rounds (``flow/mend_rounds.sh``), the final stage, the top's
sign-off, flat timing and revision B did not run in this pass: the
machine was replaced after round 1 and its build folder was lost. The
clean build's top is therefore still not signed off.

6 CI
====

``.ci/run`` on a fresh clone with an empty HOME at commit 0335fe7 (run
ci-26) passed in 456 s, beside the top's ECO.
