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

*ecmp_top as the committed flow builds it, after routing, its ECO and its
mend (final stage of run clean-3): the maintenance partition at the north,
the four lanes in two rows below it, the request registers and hold
buffers in the west strip, the transport registers in the channels and the
ECO's detour buffers south of the lanes. Partitions are shown as blocks,
top-level cells in blue, fillers left out.*

**Status: not signed off.** The levels and both revisions give SIGNOFF PASS
on the layout that the committed flow builds: the lane (+15.4 ps of setup
at SS, +17.5 ps of hold) and the maintenance partition (+32.1 ps, +17.0 ps)
in their sign-off runs of the clean build (run clean-3), the top
(signoff-top-12, +53.3 ps, +4.1 ps) and revision B (signoff-revb-6,
+47.6 ps, +5.1 ps) in a `make signoff` run from a clean checkout of commit
2c92c78 (run release-1). The project's checks were then run on the same
final databases as make targets of their own, because that run's check
step began to remake the top's mend and was stopped (see Open items).
Flat timing across the levels passes at SS and FF (flat-13), and so do the
other checks but `make check-final`, which fails on the routed lane's
utilization, 54.54% against 54% with half a point either side. That miss is listed in
`signoff/pending`. The hand-off views of both revisions were written from
the same databases (run handoff-5). Every ECO and mend script in the tree
is a stage of this build.

**RTL freeze** is declared from this revision on. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

## Targets and results

The following table gives each target of the specification against the
figure measured on the layout that the committed flow builds, and the run
that measured it. That layout was built from an empty build folder at
commit 9f75c44 (run clean-3), whose layout stages the later commits leave
unchanged; runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | signed off at every level: lane +15.4 ps of setup at SS, maintenance partition +32.1 ps, top +53.3 ps, revision B +47.6 ps | clean-3, signoff-top-12, signoff-revb-6 |
| Throughput | 3,750 lookups/us | 3,750 lookups/us | bench `workload` (signoff-top-12) |
| Latency | 16 cycles at most | 10 cycles | bench `workload` (signoff-top-12) |
| Cells | lane 21,000, maintenance 19,000, top 13,000 (estimates) | synthesized: lane 8,585, maintenance 9,535, top 16,894; final: lane 12,451, maintenance 12,461, top 28,278 (revision B 28,281) | clean-3, signoff-top-12, revb-10 |
| SRAMs | 27 | 27 | clean-3 |
| Utilization | lane 54%, maintenance 53% (half a point either side) | routed, by sign-off: lane 54.54% (0.04 points over, a listed miss), maintenance 53.31% | clean-3, check-final-11 |
| Channels | 12 um at most | 12 um; every cut within its routable tracks on the top's global route, the fullest the south end of the column channel (454 nets, 81% of 560) | channels-3 |
| Outline | 1.5 tall as wide, die at most 125,000 um2 | 285.228 x 427.680 um (1.4994, 121,986 um2) | signoff-top-12, check-final-11 |
| SLVT share | 32% at most | final databases: lane 0.87% (108 of 12,451 cells), maintenance 1.66% (207 of 12,461), top 3.61% (1,020 of 28,264) | vt-final-5 |
| Clock insertion, skew | 595 ps, 100 ps | flat across the levels: 403.9 to 554.8 ps over all 9,776 registers and 79.1 ps of skew at SS, 87.7 ps of skew at FF | flat-13 |
| Static IR drop | 2% a rail (0.6% a partition, 1.4% top) | lane 0.561% VDD, maintenance 0.539% VSS, top 1.11% VDD and 1.07% VSS, fed over all its 81 M7 pin shapes a rail (no bump positions given yet); worst sum 1.67% | clean-3, signoff-top-12 |
| Hold | clean at SS and FF | in sign-off: lane +17.5 ps, maintenance +17.0 ps, top +4.1 ps, revision B +5.1 ps; flat timing +9.7 ps at SS and +4.1 ps at FF | clean-3, signoff-top-12, signoff-revb-6, flat-13 |
| Revision B | result pins north, 500 ps out, 520 ps in | the revision B budgets read +47.0 ps on the request inputs and +298.8 ps on the result outputs at SS before its route; 136 result pins on the north edge of the north-east region; 0.02% of the instances changed against 5% (`make check-revb`); signed off, +47.6 ps setup, +5.1 ps hold | revb-10, check-revb-5, signoff-revb-6 |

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
| `make signoff` | every level to GDS and revision B, `signoff run` on each, then flat timing (`make flat-timing`: setup at SS, hold, slew limits and the clock targets at SS and FF, with the port budgets referred to the registers that the top's sign-off names, and a run that leaves one lane's parasitics out and names another reference, which must fail) and the checks on the final databases; writes its wall time to `build/signoff/duration.txt` |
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

- The routed lane reads 54.54% utilization in sign-off, 0.04 points over
  the half-point band around 54% that `make check-final` holds it to
  (clean-3's sign-off of the lane), so `make signoff` fails that check; it
  is listed in `signoff/pending`. A lane some five sites wider would bring
  it within.
- `make signoff` from an empty build folder runs about six and a half
  hours (the levels to GDS, the top's ECO and mend, revision B and five
  sign-off runs), longer than has been run in one go. Run release-1 ran it
  from a clean checkout on the build folder of run clean-3, whose stages it
  found up to date by content, so its layout is clean-3's and its
  partitions' sign-off runs are clean-3's. Its level step found the top's
  stages up to date, and its check step, an hour later, began to remake
  the top's mend (stage 5_4_mend) although no input of that stage had
  changed; the cause was not found. The run was stopped before the final
  stage, so the signed-off final databases stand, but the build folder's
  mend stages no longer match them and the next `make` remakes the top
  from its mend on. The checks were run as their own make targets with
  the final stages held (`make -o`), and `make signoff` itself has not
  ended with its summary.
- The top's layout does not repeat from machine to machine at the same
  thread counts: two clean builds of the same flow differ from global or
  detailed route on, while the partitions repeat. Each new build's top is
  a new layout whose sign-off has to be run again. Two runs of the top's
  placement at 8 threads on byte-identical inputs differed in 6 bytes of
  the database; the cause was not looked for.
- The mend's rounds can put a pin over its limit that the round before
  left within it; `flow/mend_rounds.sh` stops after four rounds, so a
  build whose fourth round leaves a pin over ends with it. Its second
  round runs a route even when it changes nothing.
- The top's timing ECO stops on scan enable pins without an access point
  (DRT-1231, at `u_request.profile_table[64]_reg/SE` in clean-3), routes
  again from the wires of the stopped attempt, and leaves 620 router
  markers (499 metal spacing, 86 LEF rule, 34 shorts, 1 cut short). Why
  the ECO's changes leave pins without an access point was not found. The
  mend takes the clock tree's non-default rules off and routes with no
  marker; the clock nets that it routes again lie at the LEF's spacing,
  and sign-off holds every net to that spacing either way.
- The partitions' timing views give their input pins scalar setup and
  hold values and no transition limit, so top-level sign-off neither times
  nor bounds the slew into a partition pin. The mend holds those pins to
  150 ps at SS where driver sizing and repeaters reach; on clean-3's top
  12 pins stay over, at 152.7 to 233.8 ps (`req_slot` of lanes 0, 1 and 3,
  `scan_in` of lanes 0 and 1 and of the maintenance partition,
  `upd_data[11]`, `upd_data[13]` and `upd_data[14]` of lanes 2 and 3),
  under the kit's 320 ps limit of the lanes' first cells, and flat timing
  finds no pin over its limit.
- The views' setup values are taken with an ideal edge and credit the
  partition clock's late arrival, so flat timing reads paths into lane
  inputs about 40 ps worse than the top does. The mend holds the top's
  paths into partition input pins to 50 ps of setup margin, a figure set
  from three paths; flat timing reads +18.0 ps of setup at SS (flat-11). A
  partition view written with the edges that the top gives its pins was
  not tried. The mend's port window step judges the flow's clock
  arrivals against 40 ps, 10 ps inside sign-off's 50.
- The clock tree, global route and final report stages read the
  constraints before their parasitics, so their port-path figures are
  referred to another register than sign-off's; the ECO, the mend, the
  partitions' views, the hand-off models, the port arrival measurement and
  flat timing read the parasitics first, as sign-off does. Changing the
  final stage would rebuild every level's final database.
- The hand-off timing models' clock tree paths are network latencies: the
  maximum is the latest sink with a partition's clock pin counted without
  its own tree. A chip flow should take the block's latency from the
  integration notes, section 3.
- The top's static drop passes sign-off fed over all its M7 pin shapes;
  the chip's bump positions are not given to sign-off yet, which reads the
  drop low.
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
- The locked cell limits double the specification's estimates; they are
  ceilings, and the planned and corrected sizes are in `doc/plan.rst`.
