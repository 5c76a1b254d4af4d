# polypore-ECMP

polypore-ECMP is the ECMP next-hop group resolver of a 12.8 Tb/s switch,
hardened in ASAP7 at 1.0 GHz. Four request lanes each carry an 11-bit group,
a 4-bit hash profile and a 320-bit flow key; each lane masks and normalizes
the key, computes CRC-32 and CRC-16, reads the group's descriptor and one
bucket of its member pool, and returns a 14-bit next hop 10 cycles later.
A maintenance partition keeps the master tables, allocates member blocks with
a buddy allocator, replaces failed next hops and compacts the pool, and
broadcasts one 128-bit word to the four lane replicas in every 16th cycle.
Commands arrive over a 16-bit register ring at 250 MHz.

The design has three levels: `ecmp_lane` (placed four times), `ecmp_maint`
and `ecmp_top`, with 27 SRAMs in all. The specification is in
`doc/plan.rst` and `doc/interface.rst`.

![ecmp_top after routing, its ECO and its mend](runs/ecmp_top-final.png)

*ecmp_top routed from an empty build folder, after its ECO and the four
rounds of its mend (run clean-3 in `runs/runs.csv`, the thirteenth pass's
final stage): the maintenance partition at the north, the four lanes in
two rows below it, the request registers and hold buffers in the west
strip, the transport registers in the channels and the ECO's detour
buffers south of the lanes. Partitions are shown as blocks, top-level
cells in blue, fillers left out. The placed top of run place-1 is in
`runs/ecmp_top-place.png`, and that of the seventh pass in
`runs/ecmp_top-place-7.png`.*

**Status: the partitions are signed off and repeat from a clean build;
a clean build's top reaches the final stage with no pin over its limit,
and gives SIGNOFF PASS (run signoff-top-11), but its flat timing misses
hold at FF by 13.9 ps; revision B was signed off only on the earlier
machine's database.** `ecmp_lane` (run signoff-lane-15, +15.4 ps setup at
SS, +17.5 ps hold) and `ecmp_maint` (run signoff-maint-16, +32.1 ps,
+17.0 ps) give SIGNOFF PASS, and two clean builds of the committed files
on two machines repeated both runs' figures (runs clean-2 and clean-3).
`ecmp_top` (run signoff-top-10, +50.6 ps, +4.0 ps) and revision B (run
signoff-revb-5, +43.5 ps, +4.5 ps) gave SIGNOFF PASS on the databases of
an earlier machine. The top's layout does not repeat from machine to
machine: clean-2 repeated grt-top-31's global route and then not its
detailed route, and clean-3 read +16.7 ps of setup at its global route
against +50.7 ps. Clean-3, at commit 9f75c44, ran the ECO and then
four rounds of the mend (`flow/mend_rounds.sh`, thirteenth pass): its
third round put `detour_route_1_17714861/A` at 333.9 ps against the
320 ps limit and its fourth mended it, and the final stage reads +53.3 ps
of setup at SS, +4.1 ps of hold at FF and no pin over its limit.
A run of sign-off's layout and timing checks on that database (run
so-top-q1, `--only`, so no sign-off; DRC, LVS, antennas, equivalence and
the function checks left out) passed every item but the two pending rows
of commit 979fa38's clean build, the slew pin and the setup figure, under
which nothing now fails; both rows are removed, and the setup figure
(+53.3 ps) and hold figure (+4.1 ps) lie within the record's bands around
signoff-top-10's. The full sign-off of clean-3's top (run signoff-top-11,
14 jobs, 42 minutes) then gave SIGNOFF PASS: 30 checks passed, DRC among
them, and the record's 20 figures within their bands. Flat timing of clean-3 (run flat-10) passes at SS
(+18.0 ps setup, +9.7 ps hold) and fails at FF: five hold misses of 8.4
to 13.9 ps, from `scan_in[2]` into lane 2's first chain register and from
four request inputs into the top's request registers, where the top's
own sign-off reads +8.9 ps and more: the two runs refer the port
budgets to different registers' clock pins (thirteenth pass, section 6).
The top of signoff-top-10 is the ninth pass's layout (die 285.228 x
427.680 um, 121,986 um2, height 1.4994 times the width, plan section 9.2):
global route (grt-top-31) with no overflow, a detailed route
(route-top-11) with no marker, the timing ECO (eco-top-14, the same as
eco-top-12) and its mend (`flow/mend.tcl`: mend-top-1, and mend-top-3 for
the second round), which took the router's non-default rules off, gave
the last nets over their slew limit a strong driver or a repeater, sized
the drivers of partition input pins over 150 ps at SS, put repeaters on
the update bus nets to lanes 2 and 3, held the top's paths into partition
input pins to 50 ps of setup margin (plan section 9.6), and routed with no
marker. Flat timing of that database (run flat-9) passes at SS and FF:
setup +11.6 ps at SS, hold +7.3 ps at SS and +3.0 ps at FF, no pin over
its slew limit, and the clock targets (550.1 ps latest, 76.8 ps of skew at
SS, 87.5 ps at FF). Revision B was made from it (run revb-9). The hand-off
views of both revisions are the eleventh pass's (run handoff-4). The
lane's utilization is a miss in `signoff/pending` and under Open items.

**RTL freeze** is declared from this revision on. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

## Targets and results

The following table gives each target of the specification against the
latest measured figure and the run that measured it. Runs are listed in
`runs/runs.csv`; figures after placement use estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | signed off: lane +15.4 ps setup at SS (eighth pass's layout), maintenance +32.1 ps (ninth pass), top +50.6 ps (eleventh pass) | signoff-lane-15, signoff-maint-16, signoff-top-10 |
| Throughput | 3,750 lookups/us | 3,750 lookups/us | bench `workload` |
| Latency | 16 cycles at most | 10 cycles | bench `workload` |
| Cells | lane 21,000, maintenance 19,000, top 13,000 (estimates) | lane 9,044, maintenance 9,580, top 20,222 placed (PROFILES 8) | place-1 |
| SRAMs | 27 | 27 | place-1 |
| Utilization | lane 54%, maintenance 53% (half a point either side) | routed, by sign-off: lane 54.54% (eighth pass's layout; 0.04 points over, `make check-final` fails it; listed), maintenance 53.31% (ninth pass) | signoff-lane-15, signoff-maint-16 |
| Channels | 12 um at most | 12 um; every cut within its routable tracks on the ninth pass's global route, the fullest the south end of the column channel (454 nets, 81% of 560) | grt-top-31, channels-2, `make check-floorplan`, `make check-channels` |
| Outline | 1.5 tall as wide, die at most 125,000 um2 | eighth and ninth pass 285.228 x 427.680 um (1.4994, 121,986 um2); sixth pass 309.852 x 464.670 um (143,979 um2, which `make check-floorplan` now fails) | grt-top-31, place-1 |
| SLVT share | 32% at most | final databases: lane 0.87% (eighth pass), maintenance 1.66% (207 of 12,461 cells, ninth pass) and top 3.62% (1,025 of 28,330 cells, eleventh pass) | vt-final-4 |
| Clock insertion, skew | 595 ps, 100 ps | flat across the levels, eleventh pass: 401.4 to 550.1 ps over all 9,776 registers and 76.8 ps of skew at SS; 87.5 ps of skew at FF | flat-9 |
| Static IR drop | 2% a rail (0.6% a partition, 1.4% top) | lane 0.561% VDD; maintenance 0.539% VSS; top 1.12% VDD and 1.07% VSS, fed over all its 81 M7 pin shapes a rail (no bump positions given yet); worst sum 1.68% | signoff-lane-15, signoff-maint-16, signoff-top-10 |
| Hold | clean at SS and FF | lane +17.5 ps and maintenance +17.0 ps at FF, top +4.0 ps over its corners (extracted, in sign-off); flat timing of the eleventh pass +7.3 ps at SS and +3.0 ps at FF | signoff-lane-15, signoff-maint-16, signoff-top-10, flat-9 |
| Revision B | result pins north, 500 ps out, 520 ps in | made from the eleventh pass's top: the revision B budgets read +46.9 ps on the request inputs and +296.8 ps on the result outputs at SS before its route, the 136 result pins on the north edge of the north-east region, 0.01% of the instances changed (`make check-revb`); signed off, +43.5 ps setup, +4.5 ps hold | revb-9, check-revb-4, signoff-revb-5 |

## Building

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command (about 6 minutes on 15 cores): reference model tests, signoff's lock, design, bench, coverage and mutants at every level, the lane through placement with the flow and floorplan checks, `signoff --early` on every level, and the four-state simulation |
| `make place` | every level through placement (`THREADS` pins the partitions' thread count, default 4; the top's stages run at `THREADS_ecmp_top`, 12) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets, the top's die to 125,000 um2 and its height to 1.5 times its width |
| `make check-channels` | counts the nets that cross each named channel cut on the top's global route against the cut's routable tracks (plan, section 9.4); with every cut shrunk to a fifth it must fail |
| `make scan-shift` | flushes a pattern through every scan chain of the placed netlists; a cut and a bypassed lane chain must fail |
| `make four-state` | Icarus four-state run of the RTL: no control output unknown after reset (also in CI) |
| `make vt-share` | SLVT share of every level against the 32% limit; a lane swapped to SLVT must fail |
| `make early` | `signoff --early` on every placed level |
| `make signoff` | every level to GDS and revision B, `signoff run` on each, then flat timing (`make flat-timing`: setup at SS, hold, slew limits and the clock targets at SS and FF, with a run that leaves one lane's parasitics out and must fail) and the checks on the final databases; writes its wall time to `build/signoff/duration.txt`. Run as `make -j2 signoff` from a clean checkout it took 301 minutes before revision B was added (run clean-1, beside other runs on 15 cores, at a lower priority) |
| `make ecmp_lane-eco` (any level) | the timing ECO on a routed database (stage 5_3_eco) |
| `make ecmp_top-mend` | the top's last mend after its ECO, in two rounds (stages 5_4_mend and 5_5_mend2, `flow/mend.tcl`), and up to two more on stage 5_5_mend2 while the round before leaves anything to mend (`flow/mend_rounds.sh`): strong drivers or repeaters for pins over their slew or capacitance limit, drivers of partition input pins over 150 ps at SS sized up and repeaters on nets whose partition pins stay over 250 ps, the router's non-default rules taken off, nets that a marker names alone torn up, in the second round the top's paths into partition input pins held to 50 ps of setup margin by sizing (plan, section 9.6), a route, and an extraction that lists what is left; revision B has the same stages |
| `make revb-final` | revision B: the chip-floorplan ECO on the top's final database (`flow/revision_b.tcl`), the timing ECO with the revision B budgets, and the final stage, in `build/ecmp_top_revb` |
| `make signoff-revb`, `make check-revb` | `signoff run` on revision B (`signoff/ecmp_top_revb.toml`, with the frozen table), and the ECO's own limits (5% of the top's instances, partitions in place, result pins on the north edge of the north-east region), which must fail against the top's placed database |
| `make handoff` | the top's hand-off views of both revisions in `build/handoff` (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, with a record of their sources); the abstract must keep the chip's M7 tracks free and its pins on their sides, and the whole-layer abstract that it is made from must fail that check |
| `make port-arrivals` | the clock arrival at the port registers of both revisions, one session a corner (`scripts/port_arrivals.tcl`, a measurement for the integration notes, section 3.2) |
| `make model` | the Murphi model of the table update protocol (needs the Debian package `rumur`; outside CI) |

Stages follow the content of their inputs, not their dates, so a build
folder that outlives the checkout is reused only where nothing changed.
The top follows its partitions' views and GDS by content too: each
partition's `views.digest` is rewritten only when they change.
`scripts/hold_buffers.tcl` counts a top database's hold buffers by the
source and loads of their chains (a report, not a check).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds the SRAM models |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, the vector generator and the Murphi model |
| `tests/` | model tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, review table, model and verification |
| `runs/` | the run table, run records and pictures |

## Open items

- The top's layout does not repeat from machine to machine at the same
  thread counts (clean-2 and clean-3 differ from global or detailed route
  on; the partitions repeat), so each clean build's top is a new layout
  whose sign-off has to be run again. Clean-3's top has passed sign-off's layout and timing checks
  (so-top-q1) and gave SIGNOFF PASS in full (signoff-top-11).
  Its flat timing fails at FF (run flat-10): hold -13.9 ps from
  `scan_in[2]` into `u_lane2/g_pool[0].u_pool_sram.wdata[26]_reg`, and
  -10.7, -9.4, -8.8 and -8.4 ps from `req_key[640]`, `req_group[22]`,
  `req_group[32]` and `req_key[1158]` into the top's request registers,
  paths that the top's sign-off reads within +4.1 ps. The two runs
  refer the request ports' budgets to different registers' clock pins:
  the top's sign-off to `profile_data[1]_reg/CLK` (its effective SDC,
  so-top-q1), flat timing to `lane_req_key[4]_reg/CLK` (252.6 ps at FF,
  its hold report); why the mean-arrival choice differs, and which
  reference a chip's budget should use, was not settled. So `make
  signoff` does not pass on a clean build. Revision B has
  not been built or signed off from a clean build; the figures in
  `runs/signoff.csv` for revision B are those of signoff-revb-5.
- The mend's rounds can put a pin over its limit that the round before
  left within it (clean-3, round 3); `flow/mend_rounds.sh` stops after
  four rounds, so a build whose fourth round leaves a pin over ends with
  it.
- The top's timing ECO (run eco-top-14, as eco-top-12) still stops twice
  in its first round on scan enable pins without an access point
  (DRT-1231 at `u_request.profile_table[64]_reg/SE` and
  `u_command_fifo.storage[59]_reg/SE`), routes again from the wires of the
  stopped attempt, and leaves 1,178 router markers, 926 of them a clock
  net's double spacing (the tree's non-default rule) that the route does
  not clear. Why the ECO's changes leave pins without an access point was
  not found. The mend then takes the non-default rules off every net and
  routes with no marker (mend-top-1 to mend-top-3); the clock nets that it
  routes again lie at the LEF's spacing, and the rest of the tree keeps
  the spacing of its first route. Sign-off holds every net to the LEF's
  spacing either way.
- The partitions' timing views give their input pins scalar setup and
  hold values and no transition limit, so the top neither times the slew
  into a partition pin nor bounds it, and top-level sign-off does not see
  it. The mend holds those pins to 150 ps at SS where driver sizing and
  repeaters reach: on mend-top-3, 11 pins stay over, at 154.5 to 235.1 ps
  (`req_slot` of lanes 1 and 3, `upd_first`, `upd_data[13]` and
  `upd_data[14]` of lanes 2 and 3, `scan_in` of lane 1, `test_mode` and
  `req_key[191]` of lane 3), under the kit's 320 ps limit of the lanes'
  first cells; flat timing counts pins over their limit.
- The third round's port window step judges the flow's clock arrivals (the
  mean of early and late) against 40 ps, 10 ps inside sign-off's 50.
- The partitions' timing views give an input pin one setup value, taken
  with an ideal edge and crediting the partition clock's late arrival at
  the register; flat timing read the worst paths into lane inputs about
  40 ps worse than the top (38.2 and 41.5 ps on flat-8, 39.0 ps on flat-9).
  The mend's second round holds the top's paths into partition input
  pins to 50 ps of setup margin (mend-top-3), and flat timing then reads
  +11.6 ps at SS (flat-9). The margin was set from three paths; only flat
  timing, not top-level sign-off, sees the views' error, and a partition
  view written with the edges that the top gives its pins was not tried.
- The routed lane reads 54.54% utilization in sign-off, 0.04 points over
  the half-point band that `make check-final` holds it to (run
  signoff-lane-15); a width some five sites wider would bring it within.
- The hand-off timing models' clock tree paths are network latencies: the
  maximum is the latest sink with a partition's clock pin counted without
  its own tree, so at FF it is the maintenance partition's pin, 232.1 ps,
  below the minimum of 250.8 ps (run probe-s11c; integration notes,
  section 1). A chip flow should take the block's latency from the
  integration notes, section 3.
- The mend's second round runs a route even when it changes nothing (on
  revision B, run revb-9, it changed no net, and its route found no
  marker).
- The Murphi model leaves out WRITE_BUCKETS, so the broadcast order of
  interface section 5.4 is checked by the bench (`bucket_order` and
  `create_order`) and not by the model; `make model` was not run (rumur is
  not installed here).
- `link_ready` is gated by the core reset synchronizer's asynchronously
  asserted output, so the maintenance partition's link event register can
  sample it between edges; an event it takes then is discarded by the
  partition's reset two edges later.
- Each register that takes a reset synchronizer's output (`core_reset_n`
  and its copies, `ring_reset_n`, `core_up_ring`, `ring_core_ack`,
  `ring_up_core`, `core_ring_ack`) resolves a reset assertion in one
  stage.
- The FIFOs' write pointer registers are named after their synchronizer
  instance (`u_*_fifo.u_write_pointer_sync`), so the scan flow's exclusion
  of synchronizer flops leaves them out of the chains, while the last stage
  of a pointer synchronizer is in a chain.
- `reset_phase` checks a command cut by a ring reset as carried out or
  never; a second execution would not be seen.
- The clock tree, global route and final report stages read the SDC
  before their parasitics, so their port-path hold figures are not
  sign-off's; the ECO's are (it reads the SDC after its SPEF). The
  constraints choose their reference register from the clock arrivals at
  the moment they are read: in that order a probe read `req_hold` at
  -9.7 ps of hold at FF, against +37.1 ps with the parasitics first (run
  probe-s11d). The hand-off models are written from the SDC read before
  the parasitics. Written again at FF with the parasitics first (run
  probe-s11e), every input arc stayed the same and every output arc
  (163 pins) rose by about 7 ps (`res_hash[11]`: 393.9 against 386.7 ps
  at the smallest load); a load of 0 on the outputs changed nothing. The
  arcs follow the constraints' reference register, which the two orders
  choose differently; which order gives the chip the right output arcs
  was not settled, and the models were not changed.
- The top's static drop passes sign-off fed over all its M7 pin shapes;
  the chip's bump positions are not given to sign-off yet, which reads the
  drop low.
- Two runs of the top's placement at 8 threads on byte-identical inputs
  differed in 6 bytes of the database (identical logs), so the top is not
  bit-for-bit repeatable from placement on; the cause was not looked for.
- The locked cell limits double the specification's estimates; they are
  ceilings, and the planned and corrected sizes are in `doc/plan.rst`.
