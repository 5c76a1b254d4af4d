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

![ecmp_top after routing and its ECO](runs/ecmp_top-final.png)

*ecmp_top routed, after its ECO (run eco-top-5 in `runs/runs.csv`, the sixth pass's final stage): the
four lanes in two rows, the maintenance partition at the north, the
request registers and hold buffers in the west strip, the transport
registers in the channels and the result output registers along the
east edge of the north-east region. Partitions are shown as blocks,
top-level cells in blue, fillers left out. The placed top of the seventh
pass, on its 285.228 x 427.680 um die (placement stage of run grt-top-28),
is in `runs/ecmp_top-place-7.png`, and that of run place-1 in
`runs/ecmp_top-place.png`.*

**Status: not signed off.** Every level has been placed, routed and
streamed to GDS at full size with all 27 SRAMs, and `signoff run` has run
on every level in both modes. The seventh pass, now under way, redraws the
floorplan to meet the die area goal of 125,000 um2: the lane's SRAM pin
channels are 7 um, the lane is 121.068 x 135.000 um and the die
285.228 x 427.680 um (121,986 um2, height 1.4994 times the width, plan
section 9.2). Its first global route of the top (run grt-top-27) left no
overflow and +63.8 ps of setup at SS, with every channel cut within its
tracks (`make check-channels`). The lane's clock pin then moved to its
inner edge, facing the top's clock hub, and both partitions were built
again and give SIGNOFF PASS: `ecmp_lane` (run signoff-lane-12, +15.4 ps
setup at SS, +17.5 ps hold) and `ecmp_maint` (run signoff-maint-13,
+31.9 ps, +17.3 ps). The top is being built on them; its global route
(run grt-top-28) left no overflow and +68.3 ps of setup at SS, and its
detailed route (run route-top-8) ended with no marker, the first top route
of the project to do so. Its timing ECO is under way. The records of this pass are in
`runs/2026-12-25-top-seventh-pass.rst`.

The latest top that has been routed is the sixth pass (309.852 x 464.670
um). Its ECO (run eco-top-5) left 48 router markers, one endpoint 79.8 ps
short of setup at SS and 10 slew or capacitance pins; sign-off's timing and
layout groups (run signoff-top-5p) read SIGNOFF FAIL, and its DRC and LVS
have not run. Revision B is built by an ECO script on the routed top
(`make revb-final`); on the sixth pass it changed 0.10% of the top's
instances (run revb-6) and was not signed off. The clock insertion and skew
targets are missed after three different attempts, and a fourth is built
into the seventh pass. Each miss stands in `signoff/pending` and under Open
items.

**RTL freeze** is declared from this revision on. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

## Targets and results

The following table gives each target of the specification against the
latest measured figure and the run that measured it. Runs are listed in
`runs/runs.csv`; figures after placement use estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | seventh pass: lane signed off with +15.4 ps setup at SS (signoff-lane-12), maintenance +31.9 ps (signoff-maint-13), top +68.3 ps at global route (grt-top-28); sixth pass: top -79.8 ps at SS on 1 endpoint (sixth pass after its ECO, extracted, flow timing; a miss, listed), third pass -13.6 ps at SS in sign-off; flat -79.8 ps (sixth pass, a miss, listed) | signoff-lane-12, signoff-maint-13, grt-top-28, eco-top-5, signoff-top-4, flat-4 |
| Throughput | 3,750 lookups/us | 3,750 lookups/us | bench `workload` |
| Latency | 16 cycles at most | 10 cycles | bench `workload` |
| Cells | lane 21,000, maintenance 19,000, top 13,000 (estimates) | lane 9,044, maintenance 9,580, top 20,222 placed (PROFILES 8) | place-1 |
| SRAMs | 27 | 27 | place-1 |
| Utilization | lane 54%, maintenance 53% (half a point either side) | seventh pass, routed, by sign-off: lane 54.54% (0.04 points over, `make check-final` fails it; listed), maintenance 53.3% | signoff-lane-12, signoff-maint-13 |
| Channels | 12 um at most | 12 um; every cut within its routable tracks on the seventh pass's global route, the fullest the south end of the column channel (460 nets, 82% of 560) | grt-top-28, `make check-floorplan`, `make check-channels` |
| Outline | 1.5 tall as wide, die at most 125,000 um2 | seventh pass 285.228 x 427.680 um (1.4994, 121,986 um2); sixth pass 309.852 x 464.670 um (143,979 um2, which `make check-floorplan` now fails) | grt-top-28, place-1 |
| SLVT share | 32% at most | 0.44% or less a level on the third pass's final databases (`make vt-share`); the sixth pass's top has 984 SLVT cells of 29,414 (3.3%, its final report; `make vt-share` not run on it) | eco-top-3, eco-top-5 |
| Clock insertion, skew | 595 ps, 100 ps | flat timing across the levels at SS (extracted): sixth pass 436.6 to 631.0 ps over all 9,774 registers, 114.7 ps of skew; third pass 505.9 to 702.8 ps, 106.6 ps (misses after three attempts, listed). Seventh pass (fourth attempt), the top's registers on the global route's parasitics: 486.1 to 671.0 ps, 96.2 ps of skew; with the west strip fed from the pin, 448.1 to 584.3 ps and 63.3 ps of skew on placement estimates (not yet routed or timed flat) | flat-4, flat-3, grt-top-28, clk-exp-1 |
| Static IR drop | 2% a rail (0.6% a partition, 1.4% top) | lane 0.46%; maintenance 0.46% VSS (signoff-maint-9); top passes sign-off's item (third pass), fed over all its 87 M7 pin shapes a rail (no bump positions given yet) | signoff-lane-2, signoff-maint-9, signoff-top-4 |
| Hold | clean at SS and FF | lane +15.4 ps, maintenance +17.0 ps (extracted, sign-off, signoff-lane-9, signoff-maint-11); top +4.1 ps at FF (sixth pass after its ECO, extracted, flow timing), +3.7 ps (third pass, sign-off); flat -5.7 ps at SS, -3.3 ps at FF on lane result pins into the top (sixth pass, a miss, listed) | signoff-lane-9, signoff-maint-11, eco-top-5, signoff-top-4, flat-4 |
| Revision B | result pins north, 500 ps out, 520 ps in | sixth pass: request inputs -31.7 ps at SS with the revision B budgets, +10.4 ps after 33 hold buffers were made smaller; result outputs +297.7 ps; final database: -61.3 ps setup at SS (revision A's miss), hold +4.9 ps at FF, 39 markers; 0.10% of the top's instances changed (`make check-revb` passed); sign-off's logic group passes (equivalence with the RTL, frozen clock tree, ports, logic and outline); its timing group reads no slew miss and three request inputs up to 14.8 ps short of the 520 ps budget at SS (a miss, listed); not signed off | revb-6, signoff-revb-1, signoff-revb-2 |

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
| `make signoff` | every level to GDS and revision B, `signoff run` on each, then flat timing (`make flat-timing`, SS and FF, with a run that leaves one lane's parasitics out and must fail) and the checks on the final databases; writes its wall time to `build/signoff/duration.txt`. Run as `make -j2 signoff` from a clean checkout it took 301 minutes before revision B was added (run clean-1, beside other runs on 15 cores, at a lower priority) |
| `make ecmp_lane-eco` (any level) | the timing ECO on a routed database (stage 5_3_eco) |
| `make revb-final` | revision B: the chip-floorplan ECO on the top's final database (`flow/revision_b.tcl`), the timing ECO with the revision B budgets, and the final stage, in `build/ecmp_top_revb` |
| `make signoff-revb`, `make check-revb` | `signoff run` on revision B (`signoff/ecmp_top_revb.toml`, with the frozen table), and the ECO's own limits (5% of the top's instances, partitions in place, result pins on the north edge of the north-east region), which must fail against the top's placed database |
| `make handoff` | the top's hand-off views of both revisions in `build/handoff` (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, with a record of their sources); the abstract must keep the chip's M7 tracks free and its pins on their sides, and the whole-layer abstract that it is made from must fail that check |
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

- The seventh pass's top is routed with no marker (run route-top-8), on
  the global route of run grt-top-28, before the clock change of run
  clk-exp-1. Its ECO (run eco-top-6, started by hand with the stage's
  script, since the stage keys had moved with that change) was running
  when this was written; its final stage, sign-off, flat timing and
  revision B on it have not run. The figures of the sixth pass below stand
  until they do.
- Clock insertion and skew: the fourth attempt (lanes' clock pins facing
  the hub, padding balanced on a global route) moved the lanes' pins 100
  to 170 ps earlier, and the west strip's request groups, fed through the
  hub, then set the padding's goal (585.9 ps, run grt-top-28). The flow now
  feeds the strip from the root beside the pin: on the clock tree stage's
  placement estimates the goal fell to 538.9 ps and the top's registers
  read 448.1 to 584.3 ps at SS with 63.3 ps of skew, but 71.4 ps at FF
  (run clk-exp-1). It has not been routed or timed flat; the detailed
  route under way (run route-top-8) predates it, and the top is to be
  built again from its clock tree stage.
- The clock tree stage inserts 3,602 hold buffers with the strip fed from
  the pin (4,421 before, 2,399 of them on the request inputs, run
  grt-top-28, `scripts/hold_buffers.tcl`); they follow from the spread of
  the request registers' clock.
- The routed lane reads 54.54% utilization in sign-off, 0.04 points over
  the half-point band that `make check-final` now holds it to (run
  signoff-lane-11); a width some five sites wider would bring it within.
- The lane's and the maintenance partition's ECO routes leave
  clock-to-rail markers on M1 and M2 at their trees' root nets whenever
  they route (runs route-maint-2, lane-slvt-1, lane-7um-2), whose cause was
  not found. Both partitions repair slew and hold with a margin before the
  ECO, so that it routes little or nothing.
- The sixth pass's top (the latest routed): 48 router markers after its ECO
  (the edge shorts were traced to M6 to M7 vias in the partitions' edge
  gcell columns and to an off-grid M5 strap, both fixed in the seventh
  pass, run edge-diag-1, not yet confirmed by a route), one endpoint 79.8
  ps short of setup at SS through an ECO buffer timed without parasitics
  (the ECO now has a second, sizing-only round on its extraction), 10 slew
  pins, one clock pin at 61.5 ps at TT (the clock grouping is fixed, run
  clock-slew-1), and no DRC or LVS run.
- Flat timing of the sixth pass read hold -5.7 ps at SS and -3.3 ps at FF
  from lane result registers into `u_result` (run flat-4). The top's flow
  now gives the 174 registers that partition outputs feed 15 ps more hold
  uncertainty; flat timing has not confirmed it yet.
- Revision B's request-input misses were traced to the timing ECO's hold
  buffers (run revb-diag-1); the stage now makes the input buffers hold
  buffers itself. It has not been run on the seventh pass.
- The hand-off timing models at FF give a min_clock_tree_path above their
  max_clock_tree_path (run handoff-1); not traced.
- The clock tree, global route and final report stages read the SDC
  before their parasitics, so their port-path hold figures are not
  sign-off's; the ECO's are (it reads the SDC after its SPEF).
- The top's static drop passes sign-off fed over all its M7 pin shapes;
  the chip's bump positions are not given to sign-off yet, which reads the
  drop low.
- Two runs of the top's placement at 8 threads on byte-identical inputs
  differed in 6 bytes of the database (identical logs), so the top is not
  bit-for-bit repeatable from placement on; the cause was not looked for.
- The locked cell limits double the specification's estimates; they are
  ceilings, and the planned and corrected sizes are in `doc/plan.rst`.
