.. ===========================================================================
.. 2026-12-25-top-seventh-pass.rst -- the die resized, M7 over the partitions
.. ===========================================================================

=====================================================
Seventh pass: the die from its rows, M7 over partitions
=====================================================

1 Floorplan
===========

The sixth pass's die (309.852 x 464.670 um, 143,979 um2) missed the goal of
125,000 um2, and its south band of 99 um was mostly empty. The lane's width
was set by its row of five SRAMs with 9.72 um pin channels. On the routed
lane of the sixth pass (run signoff-lane-9) those channels held the
following share of their area in cells, read from its final database.

=========  ======  ========  ==========  ======================================
Channel    Cells   Buffers   Area used   Cells by distance from the SRAM (um)
=========  ======  ========  ==========  ======================================
1 (west)   1,379   895       19%         spread over all 9.7 um
2          982     281       14%         530 within 2 um
3          1,723   1,095     22%         1,129 within 3 um
4          328     73        3%          250 within 2 um
5          251     11        3%          232 within 2 um
=========  ======  ========  ==========  ======================================

The lane's channels are now 7 um, its height is rounded down to 2.16 um and
its width takes up the rest of its area (plan section 9.2). The floorplan
stage gave the following outlines (run pass7-parts).

::

    [INFO FLW-0003] lane outline 119.988 x 133.920 um
    [INFO FLW-0003] maintenance outline 216.324 x 86.400 um

``make check-floorplan`` now holds the top's die to 125,000 um2. On the
sixth pass's placed top it fails, as it must::

    FAIL die area 143979 um2, limit 125000 um2
    check_floorplan: ecmp_top 4_place FAILED with 1 faults

2 M7 over the partitions
========================

Plan section 9.5 recorded that the global router gave M7 no capacity over a
partition. The cause was read in the router's source (GlobalRouter.cpp,
``extendObstructions`` and ``layerIsBlocked``): when a block obstructs the
layer just below the maximum routing layer, the router copies that
obstruction onto the maximum layer, since it takes a layer with no layer
above it in range as unreachable. The partitions' abstracts obstruct M6 over
their whole outline, so with M7 on top, M7 was blocked over every partition.

Run m7-diag-1 read the free tracks a gcell from the router's gcell grid
after ``global_route -congestion_iterations 0`` on the sixth pass's clock
tree database, over the 50,561 gcells of ``u_lane0`` and over the whole die
(GRT-0053, original and derated), with the top's layer adjustments. A probe
net crossed ``u_lane0`` from channel A to channel B.

==========================================  =======  =======  =======  ======================  =================
Setting                                     Lane M6  Lane M7  Band M7  Die M7                  Probe net
==========================================  =======  =======  =======  ======================  =================
M2 to M7                                    0.00     0.00     4.83     1,049,916 / 868,885     M3 over the lane
M2 to M8, M8 at zero capacity               0.00     4.82     4.83     2,576,310 / 2,134,308   M7 over the lane
M2 to M7, one M7 track pattern (64 nm)      0.00     0.00     7.79     1,581,591 / 1,400,767   M3
M2 to M7, M7 straps removed                 0.00     0.00     4.94     1,071,237 / 890,206     M3
M2 to M7, abstracts without M6 obstruction  2.41     4.82     4.83     2,576,310 / 2,134,308   M7
M2 to M7, lane abstract not bloated         3.15     2.32     4.83     1,625,556 / 1,345,891   M7 in part
==========================================  =======  =======  =======  ======================  =================

Neither the M7 straps, the two M7 track patterns (which the router reads as
one 96 nm pitch) nor the bloated abstract took M7 away; only the maximum
routing layer did. The top's global routes already ran to M8 at zero
capacity since run grt-top-probe-13, and with all 29,393 nets routed that
way 136 nets used M7 over a partition. What still sent nets round the lanes
was the flow's own detour pass, which took every partition as a wall for
vertical runs too: on the sixth pass's placed top its first round buffered
970 loads, 222 of them only for a north-south crossing. From the seventh pass
the detour pass lets signal nets cross a partition north to south, and
buffers only east-west crossings, which no free layer serves. The clock's
trunk keeps to the channels, since its buffers stand along its path.

Not measured in this run: timing, slew and the detailed route with either
setting, and the gcells of lanes 1 to 3 one by one.

3 Revision B's request inputs
=============================

Three request inputs missed revision B's 520 ps budget at SS in sign-off
(run signoff-revb-2), by 14.8, 2.1 and 1.4 ps, though the revision B stage
had read every request input at +10.4 ps or better. Run revb-diag-1 timed
the three paths in each database of run revb-6 on its extracted
parasitics. The stage's route changed nothing on them: they had +146 to
+155 ps of setup before and after it, and their nets were not routed again.
Their hold at FF was 3.7 to 4.4 ps, under the top's hold repair margin of 5
ps, so the timing ECO put a whole HB4xp67 in front of each, where each
needed about 1 ps. It timed the new cell without the wire of its new net
(EST-0027) at 107 ps; routed, each cost 145 to 160 ps.

=================  ================  ===========  ===============  ===========  ========
Input              Revision A        Route        ECO, as judged   ECO, routed  Sign-off
=================  ================  ===========  ===============  ===========  ========
``req_key[64]``    +147.6 / 3.85     +147.8       +39.7            -11.4        -14.8
``req_key[71]``    +146.3 / 3.92     +146.5       +38.1            +1.3         -2.1
``req_key[359]``   +155.3 / 4.38     +155.4       +47.1            +2.0         -1.4
=================  ================  ===========  ===============  ===========  ========

Setup at SS and, for revision A, hold at FF, in ps. Sign-off reads 3.4 ps
less than the flow because, timing each corner alone, it takes a reference
register whose clock arrives 3.4 ps later (579.0 against 575.6 ps).

The stage now swaps the input buffer (BUFx2) of each request input short of
12 ps of hold at TT or FF for the smallest hold buffer no wider than it
that keeps both margins, so the ECO has no hold to repair there, and its
setup margin for the hold buffers it makes smaller is 15 ps. Run on
revision A's database and timed on the route's extraction, that code made
128 input buffers HB1xp67 and 2 HB2xp67, and left every request input at
+16.7 ps or more at SS with 11.8 ps or more of hold at FF. The stage itself,
its route and sign-off were not run with the change.

4 Hand-off views of the sixth pass
==================================

``make handoff`` (run handoff-1, 9 min 47 s at 4 threads, one OpenROAD
session at a time) wrote the views of both revisions from the sixth pass's
final databases, ``ecmp_top/final/ecmp_top.odb`` (revision A, run eco-top-5)
and ``ecmp_top_revb/final/ecmp_top.odb`` (revision B, run revb-6), before
the revision B stage's change of section 3. The abstract is written twice,
with whole-layer obstructions and with none bloated, and its M7 obstruction
is the second's exact M7 shapes.

==============================  =====================================  =====================================
Figure                          Revision A                             Revision B
==============================  =====================================  =====================================
LEF pins                        1,556 (1,554 signal, VDD, VSS)         1,556
M7 obstructions, pin shapes     1,546, 174                             1,590, 174
Abstract check                  ABSTRACT PASS (1,614 chip tracks       ABSTRACT PASS, results on the
                                free, results on the east edge)        north edge
Whole-layer abstract            FAIL, blocks 1,614 chip tracks         FAIL, blocks 1,614 chip tracks
==============================  =====================================  =====================================

The following table gives the worst arc of each timing model, in ps, read
at the smallest load (1.44 fF). The clock's insertion delay is inside every
arc.

=========  ==================================  ===================================  ================================
Corner     Setup                               Hold                                 Clock to output
=========  ==================================  ===================================  ================================
A, SS      797.0, ring_clk to ring_in_frame    431.3, core_clk to scan_in[6]        1,249.1, core_clk to scan_out[0]
A, TT      577.7, ring_clk to ring_in_frame    337.8, core_clk to req_key[1145]     995.6, core_clk to scan_out[0]
A, FF      451.9, ring_clk to ring_in_frame    304.3, core_clk to req_key[761]      846.6, core_clk to scan_out[0]
B, SS      797.1, ring_clk to ring_in_frame    432.2, core_clk to scan_in[6]        1,249.1, core_clk to scan_out[0]
B, TT      577.8, ring_clk to ring_in_frame    336.7, core_clk to req_key[1146]     995.6, core_clk to scan_out[0]
B, FF      452.0, ring_clk to ring_in_frame    302.2, core_clk to req_key[493]      846.6, core_clk to scan_out[0]
=========  ==================================  ===================================  ================================

Found and not traced: the FF models give a min_clock_tree_path of 325 and
340 ps (rise, fall), above their max_clock_tree_path of 279 and 302 ps,
while report_clock_latency in the same session reads 308.9 to 429.8 ps.
The SDC files handed off source the sign-off command's helper for
``at_mean_arrival``. The kit has one extraction rules file, so one SPEF
serves every corner. The GDS and netlist are the final stage's, with no
DRC or LVS run on the copies; no shift-mode timing model is written.

5 Shorts at the lanes' edges
============================

Sign-off of the sixth pass (run signoff-top-5p) read 47 markers at the
lanes' east and west edges, M6 shorts to VDD and VSS among them, and one M3
short of VDD in the west strip. Run edge-diag-1 read the shapes in the
routed database. Every marker at the edges is one of 12 M6 to M7 via stacks
on 8 nets, at the lower end of an M7 wire that the global router put in the
gcell column holding a lane's edge. In that column the lane's M6
obstruction and the top's 0.3 um M6 band leave no legal site for the via's
M6 pad, which then lands on the lane's M6 supply stripe. The lane's pins
were not involved: the two request nets among them reach their pins on
plain M4, 6 to 13 um from their markers, and no top strap lies within
1.5 um of a marker. In the final database 55 nets had guides in such
columns, and the detailed route rescued all but 12 vias.

The top now keeps its own M7 tracks (not the chip's) out of a strip from
0.1 um beyond the band to 1.2 um inside each partition's east and west
edge. A global route of the sixth pass's database with these keep-outs put
no via in such a column, against 82 gcells without them, for 8 units of
overflow and 1.9% more wire; the detailed route was not run with them.

The M3 short was a net's jog on the M3 track at x 11.781 um, 3 nm into the
M3 pad of the top's VDD via stack under its M5 strap at x 11.640 um. The
top's M5 strap pairs stood off the M3 track grid, so each stack's 0.09 um
pad clipped a neighbouring track and left one free track between the
straps. The top's M5 straps now sit at an offset of 0.297 um with 0.096 um
between the pair, both centred on M3 tracks. The partitions keep their
grid. IR drop was not run again with the moved straps before this pass.

6 The clock pin over its slew limit
===================================

Sign-off of the sixth pass failed ``clocks`` on one pin,
``u_request.profile_table[81]_reg/CLK``, at 61.5 ps of slew at TT against
60 ps (run signoff-top-5p). Run clock-slew-1 timed every register clock pin
at each corner on the flow's extraction and ran the top's grouping
procedure again on the placed database. The top's grouping had cut the
registers at their median by count and left that register, the
easternmost of the profile table's column, in a group of 17 with 16
registers in channel B (79.7 x 35.9 um, inside the 80 um limit). The tree
builder clusters the sinks of a net only above 200 sinks, so the group's
leaf buffer (BUFx12, SLVT) drove it over 102 um of M4 and M5; its own
output edge was 17.4 ps at TT and the wire made the rest. No other clock
pin was within 5 ps of the limit; the 2,830 pins of the clustered groups
read 25.0 ps at most.

Groups of 200 registers or fewer are now split until their width plus
height is at most 40 um. On the sixth pass's placement that gives 171
groups instead of 107 and leaves the ten groups of 283 registers as they
were. Its effect on the trunk, insertion and hold was not measured before
the seventh pass.

7 The partitions on their new outlines
======================================

Both partitions were built again from synthesis (run pass7-parts). The lane
is now 119.988 x 133.920 um (core). Its timing ECO found -6.2 ps of setup
at SS on the route's extraction and sized two cells, which left +10.7 ps;
the maintenance partition passed its ECO unchanged, with the figures of
run maint-slvt-1. The following lines are from the final stage's summaries.

::

    ecmp_lane   setup SS 10.7  hold FF 14.2  utilization 54.4%  latest clock arrival at SS 212.9 ps
    ecmp_maint  setup SS 29.9  hold FF 17.0  utilization 53.3%  latest clock arrival at SS 237.7 ps

Sign-off passed the maintenance partition (run signoff-maint-12) and
failed the lane (run signoff-lane-10) on three items::

    ir          drop/VDD 1.0481 % (at most 0.6), 7.34 mV at clkbuf_leaf_4_core_clk_regs (5.94, 83.43)
    electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in
    record      setup_slack_ns 0.010708, recorded as 0.037178 (within 0.02)

The drop came from the 7 um channels. The lane's M5 straps stood every
5.4 um, and the strap pairs that fell within a channel's SRAM keep-outs
were left out, so the first channel's cells were fed over up to 5 um of
rail. The lane's M5 pitch is now 5.94 um, a quarter of the SRAM columns'
period of 23.76 um, with an offset that centres one pair in each channel
(VSS at 3.84 um and VDD at 4.032 um in the first channel of the rebuilt
lane's grid, whose channel runs from 0.54 to 7.56 um). The scan input had
met its first flop through a hold buffer on the sixth pass; on the seventh
no hold repair was needed there. The chains are stitched after the ports
are buffered, so the stitching now puts a buffer after each scan input,
at every level. Both partitions were built again with these changes (run
pass7-parts-2), and the record figures are renewed from its sign-off.

8 First global route of the seventh pass's top
==============================================

Run grt-top-27 took the top from synthesis to global route on the views of
run pass7-parts (before the lane's changes of section 7), at 8 threads. It
was run to judge the floorplan, the M7 change and the clock before the
top's own run, and its results are not carried on. The die came out at
285.228 x 427.680 um (121,986 um2, 1.4994). The detour pass buffered 192,
102 and 97 loads in its three rounds, against 970 in its first round on
the sixth pass. Global route left 1 unit of overflow and none after its
repair. The stage's own timing summary, on the global route's parasitics::

    setup SS worst slack 63.8 ps     hold SS worst slack 8.9 ps
    setup FF worst slack 319.3 ps    hold FF worst slack -10.0 ps

The sixth pass read -87.5 ps of setup at SS at the same point (run
grt-top-26). The clock, from the stage's clock report at SS (ps)::

    core_clk  SS  partition pins   5     331.7  369.2  409.0  skew 15.9
    core_clk  SS  registers     4530     462.0  535.8  634.1  skew 85.4
    ring_clk  SS  registers      407     265.1  300.6  337.0  skew 25.8

The clock tree stage read each branch's arrival on a global route of the
whole design as well as on placement estimates. The 123 branches arrived
1.4 to 59.9 ps later on the route (median 11.6 ps), and the padding
balanced them to 551.5 ps on that basis. The lanes' clock pins, on their
outer edges, were the latest targets: 331.7 to 409.0 ps at SS before the
lanes' own 190 to 213 ps. Their branches ran 140 to 250 um from the hub.
The lane's clock pin has therefore been moved to its inner edge, facing
the hub (section 9 of this record).

``make check-channels`` on this global route counted every net across
each cut (repair, hold and detour buffers' nets included).

::

    cut                                   width     nets routable    use
    channel A, west of the column         11.93      246      594    41%
    channel A, east of the column         11.93      141      594    24%
    channel B, west of the column         11.88      364      592    61%
    channel B, east of the column         11.88      179      592    30%
    column channel, north end             11.89      258      560    46%
    column channel, south end             11.89      459      560    82%
    south band, west of the column        45.16      458     1901    24%
    south band, east of the column        45.16      195     1901    10%

Every cut is within its routable tracks. The south end of the column
channel carries 459 nets against the plan's count of 378, the most of any
cut: lane 3's feed with its hold buffers' nets.

The clock tree stage inserted 4,427 hold buffers (4,425 counted by
``scripts/hold_buffers.tcl``), against 3,152 on the sixth pass's clock tree
database (run cts-top-25). By interface, the request inputs (ports to the
request regions) took 2,532 against 1,777, and paths inside the request
regions 899 against 561; the rest were under 130 an interface.

9 The lane's clock pin, and its ECO
===================================

The lane's clock pin now stands on its inner edge, in the middle SRAM
channel (49.6 to 53.6 um from its west edge), which faces channel B and the
top's hub in every lane, mirrored or not. From there each lane's branch
runs at most about 75 um along channel B, against 140 to 250 um from the
outer edge. The lane was built again with it (run lane-7um-2). Its route
was clean, but before its ECO it read +9.0 ps of setup at SS and 11 pins
over their slew limit, scan outputs into the first SRAM channel. The ECO
buffered them, and its route left 26 markers that two tear-up rounds did
not clear::

    Metal Spacing  M1, M2  clknet_0_core_clk, core_clk_regs, delaynet_0_core_clk,
                           clknet_0_norm_clk, clknet_0_u_update.u_word_gate.gated_clk
                           against VDD or VSS rails (17 markers)
    Short          M3      _00988_ to VDD at x 4.047 um, y 88.8 and 89.4 um
    Short          M2, M3  _00990_ and _00988_ to other nets at x 3.4 to 4.5 um

The first class is the clock-to-rail marker on the trees' root nets that
earlier ECO routes of both partitions left too (runs route-maint-2 and
lane-slvt-1), whose cause is still not found. The second lay at the M5
strap pair of the first channel (VSS at 3.84 to 3.96 um, VDD at 4.032 to
4.152 um), whose via stacks' M3 pads, off the M3 track grid, clipped the
neighbouring tracks among the channel's SRAM pin nets. The lane's strap
pairs are now centred on M3 tracks (3.897 and 4.113 um in the first
channel), and its slew and capacitance repairs before the ECO keep a margin
of 15%, so that the ECO has nothing to route. The lane is built again with
both (run lane-7um-3).

10 The top on the rebuilt partitions
====================================

Run grt-top-28 took the top from its floorplan to global route at 12
threads on the views of run lane-7um-3 (the lane whose ECO added one slew
buffer and routed clean, +15.4 ps of setup at SS) and run pass7-parts-2
(the maintenance partition, signed off in run signoff-maint-13). Global
route left 1 unit of overflow and none after its repair, and the detour
pass buffered 196, 99 and 96 loads. Its timing summary on the global
route's parasitics::

    setup SS worst slack 68.3 ps     hold SS worst slack -6.5 ps
    setup FF worst slack 340.4 ps    hold FF worst slack -1.9 ps

The hold misses are left to the ECO, which reads the constraints after its
extracted parasitics. make check-channels passed, every cut as in
section 8 within 15 nets; the south end of the column channel carries 460
nets against 560 routable tracks (82%).

The clock is the fourth attempt at the insertion and skew targets: the lanes'
pins on their inner edges facing the hub, and the padding balanced on a
global route of the whole design. Each target's arrival as the padding
read it, with the routed difference added and the request regions' 40 ps
lead included, is given by region in the following table (SS, ps).

::

    Region                Groups  Registers      Arrival read (ps)
    West strip                33       3328        382.5 to  585.9
    Channel B                 18        459        225.7 to  383.9
    Column channel            20        278        160.2 to  279.4
    Channel A                 14        192        304.1 to  365.3
    North-east region          3        160        390.5 to  414.2
    South band                13        113        277.4 to  360.4

    partition pins (with their insertion delay):
    lanes       388.1 to 434.5 (+10.7 to +21.9 on the route)
    maintenance 522.5 (+12.3 on the route)

The lanes' pins are no longer the latest targets: they came 100 to 170 ps
earlier than in run grt-top-27. The west strip's groups now are. The trunk
runs from the pin on the west edge east to the hub at the column channel
and back west to the strip, up to about 400 um, and the request regions'
registers must stand 40 ps before the rest for the request inputs' hold.
The latest request group at 545.9 ps thus set the padding's goal at 585.9
ps for every other target. On the global route's parasitics::

    core_clk  SS  partition pins   5     362.4  424.4  481.0  skew 54.4
    core_clk  SS  registers     4530     486.1  569.6  671.0  skew 96.2

Against run grt-top-27 the top's registers came 35 ps later and spread as
much. Feeding the west strip's groups from the root near the pin, rather
than through the hub, is the next step: it was left in the third pass,
when the lanes' pins set the goal and the strip's groups needed chains of
19 to 23 delay buffers; with the lanes now early, they would need about
ten. It has not been tried.

The clock tree stage inserted 4,421 hold buffers; the request inputs took
2,399 of them and the paths inside the request regions 967, both from the
spread of the request registers' clock, which the strip's long branches
set. The detailed route of this database was started at 12 threads (run
route-top-8).

11 The west strip fed from the pin
==================================

Run clk-exp-1 ran the clock tree stage again on the placed database of run
grt-top-28 in a scratch folder, with the west strip's groups branching off
the root's first buffer beside the pin instead of at the hub. The padding's
goal fell from 585.9 to 538.9 ps, now set by the maintenance partition
(534.8 ps with its insertion and routed difference). The stage's clock
report at the end, on placement estimates (ps)::

    grt-top-28  core_clk  SS  registers 4530   455.2  531.7  628.7  skew 89.5
    clk-exp-1   core_clk  SS  registers 4530   448.1  508.8  584.3  skew 63.3
    grt-top-28  core_clk  FF  registers 4530   320.4  365.3  417.7  skew 51.7
    clk-exp-1   core_clk  FF  registers 4530   271.4  313.1  380.5  skew 71.4

Hold repair inserted 3,602 buffers against 4,421, and setup read +79.7 ps
at SS. The strip's groups now need chains of padding (1,407 delay buffers
in the first round against 1,258), whose delay falls more from SS to FF
than the trunk's, so the skew at FF rose by 19.7 ps while that at SS fell
by 26.2 ps. The flow now feeds the strip this way. The detailed route of
run route-top-8 was started before this change, on the hub-fed tree, so
the top is to be built again from its clock tree stage.

12 The seventh pass's detailed route
====================================

Run route-top-8 routed the global route of run grt-top-28 at 12 threads in
54 min 15 s (peak 19.0 GB). It ended with no marker, the first top route
of the project to do so; the sixth pass's route carried 64 markers on
after 20 iterations (run route-top-7). The router's violations by
iteration::

    12154  3114  1824  99  5  2  2  0

The edge keep-outs on M7, the M5 straps on M3 tracks and the detour pass's
north-south crossings (sections 2 and 5) are therefore confirmed by this
route: no marker at the partitions' edges and none in the west strip. The
route predates the clock change of section 11. The timing ECO was started
on this database by hand, with the stage's own script and environment
(run eco-top-6), since the top's stage keys had moved with that change.

The ECO's first read of the routed database, on its extraction at every
corner with the constraints read after the parasitics (run eco-top-6)::

    setup SS 56.4 ps   hold SS 5.7 ps   hold TT 3.5 ps   hold FF -5.1 ps
    36 pins over their slew or capacitance limit
    core_clk  SS  registers 4530   482.9  558.4  654.3  skew 82.5
    core_clk  FF  registers 4530   328.6  389.5  444.3  skew 69.0

The sixth pass read -72.0 ps of setup and -29.4 ps of hold at SS at the
same point (run route-top-7). On extraction the top's registers arrive 16
ps earlier than on the global route's parasitics (671.0 ps), still 59 ps
over the 595 ps of the specification before the change of section 11.

Its first round added 105 cells, 51 of them hold buffers and the rest slew
and capacitance repairs, and routes the wires of 209 nets again.
Its incremental detailed route had not ended 45 minutes later, when the
session stopped, so the ECO gave no result.
