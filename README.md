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

*ecmp_top routed, after its ECO (run eco-top-12 in `runs/runs.csv`, the
ninth pass's final stage): the maintenance partition at the north, the
four lanes in two rows below it, the request registers and hold buffers in
the west strip, the transport registers in the channels and the result
output registers along the east edge of the north-east region. Partitions
are shown as blocks, top-level cells in blue, fillers left out. The placed
top of run place-1 is in `runs/ecmp_top-place.png`, and that of the
seventh pass in `runs/ecmp_top-place-7.png`.*

**Status: not signed off.** Both partitions give SIGNOFF PASS on the
current RTL: `ecmp_lane` (run signoff-lane-15, +15.4 ps setup at SS,
+17.5 ps hold, the eighth pass's layout) and `ecmp_maint` (run
signoff-maint-16, +32.1 ps, +17.0 ps, on the sequencer whose CREATE sends
valid 0 first). The top is the ninth
pass, built again from its floorplan on that maintenance partition, on a
die of 285.228 x 427.680 um (121,986 um2, height 1.4994 times the width,
plan section 9.2). Its global route (run grt-top-31) left no overflow and
+50.7 ps of setup at SS, and its detailed route (run route-top-11) ended
with no marker. Its timing ECO (run eco-top-12, at commit 429672d) left
+27.2 ps of setup at SS, but its route stopped twice on pins without an
access point and left 1,178 router markers. Sign-off of that database (run
signoff-top-8) reads SIGNOFF FAIL: it passes slack, clocks (the port window
among them), LVS, IR drop and the function checks at the top, and fails
routing and DRC on 1 V4 cut spacing error at one place of a clock tap
net and on the pending rows of the eighth pass that nothing failed under
any more, and levels, since the lane's sign-off of the time (run
signoff-lane-14) predated the sequencer change that the lane's bench
reads; the lane was then signed off again (signoff-lane-15), and the
levels check alone passes on it (run top-levels-1). 1 pin stays 1.2 ps
over the slew limit. The ECO at commit 044d1d0, which gave a route run
again after such a stop the level's full iteration count, was run on the
same routed top (run eco-top-13): its route held at 1,176 markers from its
fourth iteration to its twentieth, so the change was reverted and the flow
is that of eco-top-12; that run's ECO output was deleted when it was
stopped, so `make ecmp_top-final` runs the ECO again. Flat timing (run
flat-7) meets the clock targets at SS and FF (549.9 ps latest, 76.9 ps of
skew at SS, 87.4 ps at FF) and hold at both corners, and misses setup at
SS by 16.9 ps into a lane 3 input register. Revision B was not made again. The hand-off views,
and the figures of `doc/integration.rst` outside its status section, are
of the sixth pass. Each miss stands in `signoff/pending` and under Open
items.

**RTL freeze** is declared from this revision on. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

## Targets and results

The following table gives each target of the specification against the
latest measured figure and the run that measured it. Runs are listed in
`runs/runs.csv`; figures after placement use estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | in sign-off: lane +15.4 ps setup at SS (eighth pass), maintenance +32.1 ps and top +27.2 ps (ninth pass; slack passes; the top fails routing and DRC on 1 V4 cut spacing error and has 1 slew pin open) | signoff-lane-15, signoff-maint-16, signoff-top-8 |
| Throughput | 3,750 lookups/us | 3,750 lookups/us | bench `workload` |
| Latency | 16 cycles at most | 10 cycles | bench `workload` |
| Cells | lane 21,000, maintenance 19,000, top 13,000 (estimates) | lane 9,044, maintenance 9,580, top 20,222 placed (PROFILES 8) | place-1 |
| SRAMs | 27 | 27 | place-1 |
| Utilization | lane 54%, maintenance 53% (half a point either side) | routed, by sign-off: lane 54.54% (eighth pass's layout; 0.04 points over, `make check-final` fails it; listed), maintenance 53.31% (ninth pass) | signoff-lane-15, signoff-maint-16 |
| Channels | 12 um at most | 12 um; every cut within its routable tracks on the ninth pass's global route, the fullest the south end of the column channel (454 nets, 81% of 560) | grt-top-31, channels-2, `make check-floorplan`, `make check-channels` |
| Outline | 1.5 tall as wide, die at most 125,000 um2 | eighth and ninth pass 285.228 x 427.680 um (1.4994, 121,986 um2); sixth pass 309.852 x 464.670 um (143,979 um2, which `make check-floorplan` now fails) | grt-top-31, place-1 |
| SLVT share | 32% at most | final databases: lane 0.87% (eighth pass), maintenance 1.66% (207 of 12,461 cells) and top 3.61% (1,024 of 28,327 cells), ninth pass, final reports | eco-top-12, maint-10, signoff-lane-14 |
| Clock insertion, skew | 595 ps, 100 ps | flat across the levels, ninth pass: 401.2 to 549.9 ps over all 9,776 registers and 76.9 ps of skew at SS; 87.4 ps of skew at FF | flat-7 |
| Static IR drop | 2% a rail (0.6% a partition, 1.4% top) | lane 0.46%; maintenance 0.46% VSS (signoff-maint-9); top passes sign-off's item (third pass), fed over all its 87 M7 pin shapes a rail (no bump positions given yet) | signoff-lane-2, signoff-maint-9, signoff-top-4 |
| Hold | clean at SS and FF | lane +17.5 ps and maintenance +17.0 ps at FF, top passes sign-off's hold at every corner (extracted); flat timing of the ninth pass +7.3 ps at SS and +2.9 ps at FF | signoff-lane-15, signoff-maint-16, signoff-top-8, flat-7 |
| Revision B | result pins north, 500 ps out, 520 ps in | not made again from the eighth or ninth pass's top; on the eighth pass its route stopped on DRT-1231 (run revb-7), after its budget step read the request inputs at +16.2 ps of setup at SS and 12.0 ps of hold at FF and placed the 136 result pins on the north edge; the route now runs again after such a stop; the sixth pass's revision B (revb-6) missed setup at SS and was not signed off | revb-7, revb-6, signoff-revb-2 |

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
| `make ecmp_top-mend` | the top's last mend after its ECO (stage 5_4_mend, `flow/mend.tcl`): strong drivers for pins over their slew or capacitance limit, drivers of partition input pins over 150 ps at SS sized up, the router's non-default rules taken off, nets that a marker names alone torn up, and a route; revision B has the same stage |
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

- The top's timing ECO (run eco-top-12) left 1,178 router markers, most of
  them spacing to the rails on M1 and M2 of clock tap nets and signal nets
  that it had not touched, after its route stopped twice in its third
  iteration on scan enable pins without an access point
  (`u_request.profile_table[64]_reg/SE`, `u_command_fifo.storage[59]_reg/SE`)
  and each attempt began from the wires of the last. Sign-off (run
  signoff-top-8) holds the nets with a non-default rule to the LEF's
  spacing and reads 1 routing violation (a V4 cut spacing on
  `clknet_0_core_clk_tap_net_6` at x 8.196, y 93.900 um), which DRC reads
  as 1 V4.S.1-2-3 marker at the same place (on 250 of the die's 1,247
  windows). Why the
  ECO's changes leave pins without an access point was not found; a route
  with nothing changed on the routed top before its ECO passed pin access
  (run drt-probe-3), and one on the eighth pass's final database did not
  (drt-probe-1).
- One pin stays 1.2 ps over the 320 ps slew limit at SS,
  `detour_1_58210206/A` at 321.2 ps (run signoff-top-8).
- The third round's port window step judges the flow's clock arrivals (the
  mean of early and late) against 40 ps, 10 ps inside sign-off's 50.
- Flat timing (run flat-7) misses setup at SS by 16.9 ps from
  `lane_req_seed[108]_reg` into `u_lane3/input_seed[12]_reg`: 470 ps of
  top-level wire and buffers from the west strip, an INVx1 into the lane's
  pin at 226.5 ps of slew, then six of the lane's own input hold buffers,
  which the top's timing of the lane's view does not show.
- The routed lane reads 54.54% utilization in sign-off, 0.04 points over
  the half-point band that `make check-final` holds it to (run
  signoff-lane-15); a width some five sites wider would bring it within.
- Revision B and the hand-off views have not been made again from the
  eighth or the ninth pass's top. On the eighth pass, revision B's detailed
  route stopped on a pin of an untouched net without an access point
  (DRT-1231, run revb-7); its route now tears up that pin's net and runs
  again (`flow/route_access.tcl`), which has not been run for revision B.
  The sixth pass's hand-off timing models at FF give a
  min_clock_tree_path above their max_clock_tree_path (run handoff-1); not
  traced. The figures of `doc/integration.rst` are the sixth pass's.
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
  sign-off's; the ECO's are (it reads the SDC after its SPEF).
- The top's static drop passes sign-off fed over all its M7 pin shapes;
  the chip's bump positions are not given to sign-off yet, which reads the
  drop low.
- Two runs of the top's placement at 8 threads on byte-identical inputs
  differed in 6 bytes of the database (identical logs), so the top is not
  bit-for-bit repeatable from placement on; the cause was not looked for.
- The locked cell limits double the specification's estimates; they are
  ceilings, and the planned and corrected sizes are in `doc/plan.rst`.
