.. ===========================================================================
.. 2026-12-28-fourteenth-pass.rst -- flat timing referred to the delivered
.. port budgets, and the clean build's revision B, sign-off and views
.. ===========================================================================

=====================================================================
Fourteenth pass: the delivered port budgets in flat timing
=====================================================================

1 What this pass set out to show
================================

Flat timing of the clean build (run flat-10, thirteenth pass) failed hold
at FF by up to 13.9 ps on paths that the top's sign-off of the same
database (run signoff-top-11) read at +8.9 ps and more. Revision B, the
final checks and the hand-off views had not been made from the clean
build. This pass refers flat timing's port budgets to the register that
the constraints name as sign-off reads them (polypore-ECMP integration
notes, section 4), runs it again on the same databases, and then builds
revision B from the clean build's top and runs ``make signoff`` and
``make handoff`` on those databases. No layout stage of the levels
changed: the top's, lane's and maintenance partition's databases are
those of run clean-3 (an empty build folder at commit 9f75c44).

2 Flat timing's port reference (runs flat-11, flat-12, probe-s14a)
==================================================================

``scripts/flat_timing.tcl`` read the top's functional constraints before
any parasitics, over the linked netlist in which the partitions'
registers are leaf cells. ``at_mean_arrival`` chooses its reference from
the clock arrivals at the moment it is called, over every register it
finds, so flat timing took another register than sign-off: at FF
``lane_req_key[4]_reg`` (252.6 ps), where sign-off's effective
constraints name ``profile_data[1]_reg`` (272.2 ps in flat timing). An
input's arrival counts from the reference's clock edge, so every input
arrived 19.6 ps earlier in flat timing than in sign-off at FF.

The script now reads the top's and every partition copy's parasitics
first, and while it reads the constraints the register clock pins that the
mean is taken over leave out every pin inside a partition copy, as
sign-off leaves out the hardened partitions. It then holds the chosen
registers to those of the top's sign-off run at the same corner
(``timing/func/CORNER/effective.sdc``) and fails on any difference. Run
on the same databases as flat-10 (the partitions' sign-off runs of clean-3
and signoff-top-11):

=========  ========================================  ==========================================
Corner     core_clk reference (flat, sign-off)       ring_clk reference (flat, sign-off)
=========  ========================================  ==========================================
SS         ``lane_req_key[151]_reg``, the same       ``u_command_fifo.storage[291]_reg``, the same
FF         ``profile_data[1]_reg``, the same         ``u_command_fifo.storage[272]_reg``, the same
=========  ========================================  ==========================================

==========================  ==============  ==============
Figure (run flat-11)        SS              FF
==========================  ==============  ==============
Setup WNS                   +18.0 ps        not timed
Hold WNS                    +9.7 ps         +4.1 ps
Pins over slew limit        0               0
core_clk insertion, latest  554.8 ps        381.8 ps
core_clk skew               79.1 ps         87.7 ps
Verdict                     FLAT PASS       FLAT PASS
==========================  ==============  ==============

Flat-10 read -13.9 ps at FF; flat-11 reads +4.1 ps, the figure of the
top's own sign-off at FF (signoff-top-11), on a top-level register path
(``lane_req_key[774]_reg`` to ``lane_req_key[684]_reg``). A probe session
(run probe-s14a: the flat timing script at FF followed by
``report_checks`` from the ports) reads the five paths that failed in
flat-10:

=======================================================================  ==========  ==========
Path (hold, FF)                                                          flat-10     probe-s14a
=======================================================================  ==========  ==========
``scan_in[2]`` to ``u_lane2/g_pool[0].u_pool_sram.wdata[26]_reg/SI``     -13.9 ps    +5.6 ps
``req_key[640]`` to ``u_request.input_key[640]_reg``                     -10.7 ps    +8.9 ps
``req_group[22]`` to ``u_request.input_group[22]_reg``                   -9.4 ps     +10.2 ps
``req_group[32]`` to ``u_request.input_group[32]_reg``                   -8.8 ps     +10.8 ps
``req_key[1158]`` to ``u_request.input_key[1158]_reg``                   -8.4 ps     +11.1 ps
=======================================================================  ==========  ==========

Each moved by about the 19.6 ps between the two references, and the
request paths read as in the top's sign-off. With the delivered budgets no
hold path fails at FF, so the layout was not changed. The scan input path
ends behind lane 2's update word clock gate, which only flat timing
traces; its +5.6 ps is the least margin of any path into a partition.

Run flat-12 is ``make flat-timing`` with the new bad input: the run that
leaves out lane 2's parasitics is also held to a copy of the top's FF
effective constraints whose reference pins are renamed to
``no_such_reference_reg/CLK``. It fails on both clocks' references, on
the 13,422 unannotated drivers and on hold (-24.8 ps), as it must; SS and
FF pass with flat-11's figures.

The hand-off timing models (``flow/handoff.tcl``) are now written with
the parasitics read before the constraints too, as sign-off reads them.
The flow's own final report (``flow/finish.tcl``) still reads the
constraints first; its figures are the flow's, not the record, and
changing it would rebuild every level's final stage.

3 Revision B from the clean build's top (run revb-10)
=====================================================

``make revb-final`` (12 threads, 20:30 to 21:42) ran the chip-floorplan
ECO on clean-3's final top. The figures at each stage, from its logs:

=====================  ======================================================================
Stage                  Result
=====================  ======================================================================
Budgets before route   revision B budgets on revision A: request inputs +47.0 ps, result
                       outputs +298.8 ps at SS
Request inputs         25 input buffers made hold buffers on the 25 inputs short of hold,
                       none left short; request inputs +12.0 ps of hold at FF
Result pins            136 on the north edge, x 249.14 to 284.56 um
Route                  186 nets routed again; 1 router marker left
ECO                    3 cells added, 6 nets routed again, 0 router violations; hold
                       +5.1 ps, setup +47.0 ps, no pin over its slew or capacitance limit
Mend round 1           2 sizing steps on drivers of partition input pins; 0 markers;
                       11 partition input pins over 150 ps at SS
Mend round 2           nothing to mend; 0 markers; nothing counted for another round
Final                  setup +53.3 ps at SS, hold +5.1 ps at FF, 28,281 cells, 73.3%
=====================  ======================================================================

The route's one marker was cleared by the ECO's detailed route, which
ended with 0 violations; each mend round then wrote its database with 0
router markers.

4 Hand-off views and port arrivals (runs handoff-5, integ-4, probe-s14b)
========================================================================

``make handoff`` and then ``make port-arrivals`` ran from a fresh clone of
commit 2c92c78 on the same build folder (4 threads, 21:45 to 21:55). Both
abstracts passed the abstract check and both whole-layer abstracts failed
it, as they must::

    abstract ecmp_top: 285.228 x 427.68 um, 1556 pins (1554 signal), 1149 M7 obstructions, 162 M7 pin shapes, 1486 chip tracks
    ABSTRACT PASS .../handoff/ecmp_top/ecmp_top.lef: M1 to M6 blocked over the outline, every chip M7 track free, every signal pin on its side
    FAIL M7 obstruction 0 0 285.228 427.68 blocks 1486 chip tracks, the first at 0.016 um

The port arrival measurement reads the parasitics before the constraints.
Its reference registers for revision A equal those of the top's sign-off
(signoff-top-11) at SS, TT and FF; revision B's differ at TT
(``u_slot.phase[2]_reg``, ``u_command_fifo.storage[213]_reg``) and FF
(``u_request.profile_table[288]_reg``). A probe of the models' clock tree
paths (probe-s14b) loaded SS and FF in one session: its SS figures equal
the SS models' (286.5 ps to the maintenance partition's clock pin and
520.2 ps to ``u_result.stage_next_hop[28]_reg``), and its FF figures do not
match the FF models, as expected with two corners loaded, so they are not
used.

5 make signoff from a clean checkout (run release-1)
====================================================

``make -j2 signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran from a
fresh clone of commit 2c92c78 on the build folder of clean-3 and revb-10,
from 21:43. Its level step found every layout stage up to date by content
and the partitions' sign-off runs of clean-3 up to date, and ran the top's
and revision B's sign-off:

==================  =====================  ===============  ==============  ============
Run                 Verdict                Setup SS (ps)    Hold (ps)       DRC
==================  =====================  ===============  ==============  ============
signoff-top-12      SIGNOFF PASS, 28       +53.3            +4.1            0 markers
signoff-revb-6      SIGNOFF PASS, 29       +47.6            +5.1            0 markers
==================  =====================  ===============  ==============  ============

::

    SIGNOFF PASS ecmp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ecmp_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone, which stands outside
the project's own folder; ``signoff lock`` in the project's folder gave
LOCK PASS. With ``--record`` both runs wrote their figures to
``runs/signoff.csv`` in place of those of an earlier layout (setup
0.050643 to 0.053257 ns for the top, 0.0435 to 0.047553 ns for revision
B). The static drop of both is 1.11% on VDD and 1.07% on VSS, and revision
B's frozen check found 0 changes to ports, clock tree, logic and outline.

The check step then ran the four-state simulation (pass) and began, at
about 22:50, to remake the top's mend (stage 5_4_mend), which the level
step an hour earlier had found up to date. No key of the top had changed
(all dated 14:22) and no file of the top's build folder had been written
between the two steps; the cause was not found. The remade first and
second rounds repeated clean-3's figures (FLW-0129: hold +4.1 ps, setup
+20.9 ps and then +54.0 ps). The run was stopped at 23:21 in the third
round, before the final stage, so the final databases that were signed
off were not touched; the stop removed the half-written 5_5_mend2.odb.

The checks were then run from the same clone as make targets of their
own, with the two final stages held by ``make -o``
(``build/ecmp_top/6_final.done`` and ``build/ecmp_top_revb/6_final.done``):

==================  ====================================================================  ========
Run                 Result                                                                Verdict
==================  ====================================================================  ========
flat-13             SS: setup +18.0 ps, hold +9.7 ps, 554.8 ps latest, 79.1 ps skew;      pass
                    FF: hold +4.1 ps, 87.7 ps skew; no pin over its slew limit;
                    references equal sign-off's; the bad input fails as it must
check-final-11      lane utilization 54.5% outside 54% less 0.5 points; the make          FAIL
                    target stops at the first level, so the maintenance partition
                    (53.3%) and the top (73.3%) were checked by the same command
                    alone, and passed
channels-3          six cuts, the fullest 454 nets of 560 (81%); the shrunk cuts fail     pass
vt-final-5          SLVT lane 0.87%, maintenance 1.66%, top 3.61% (1,020 of 28,264);      pass
                    the all-SLVT lane fails
scan-final-5        chains of 1,052 (lanes), 1,036, 2,260, 2,260 and 400 flops, none      pass
                    inverting; the cut and the bypassed chain fail
check-revb-5        28,283 instances, 3 added, 2 moved, 27 resized, 0.02% changed;        pass
                    136 result pins; the check against the placed top fails
four-state          no control output unknown after reset; a run without core reset       pass
                    is caught
==================  ====================================================================  ========

The design is not signed off: ``make check-final`` fails on the lane's
utilization, the one row of ``signoff/pending``, and ``make signoff`` has
not ended with its summary.

6 Continuous integration (run ci-28)
====================================

``.ci/run`` on a fresh clone of commit 078ddb1 with an empty HOME passed
in about 320 s (00:06 to 00:11).
