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

![ecmp_top after placement](runs/ecmp_top-place.png)

*ecmp_top after placement (run place-1 in `runs/runs.csv`): the four lanes
in two rows, the maintenance partition at the north, the request registers
and profile table in the west strip, the transport registers in the
channels. Partitions are shown as blocks, top-level cells in blue.*

**Status: not signed off.** Every level is placed at full size with all
27 SRAMs. `ecmp_lane` is routed, repaired by a timing ECO on the routed
database and gives SIGNOFF PASS (run signoff-lane-5, +80.0 ps setup at SS,
+9.5 ps hold at FF). The maintenance partition routes clean and passes
every sign-off item but its static VSS drop, 0.618% against 0.6% (run
signoff-maint-5). Both were rebuilt from global route with the current
flow and came out unchanged. The top's clock tree is built from register
groups, a trunk along the channels and delay padding (run cts-top-12). Its
global route now uses M7 over the partitions and ends at -146.5 ps setup
at SS on estimated parasitics, with 125 units of overflow, most in the
west strip (run grt-top-17). Its detailed route does not converge there
(5,274 markers after 9 iterations, run route-top-2), so the top has no
routed database, GDS or sign-off yet, and flat timing across the
hierarchy and revision B are open. The open items are listed in
`signoff/pending` and below.

**RTL freeze** is declared from this revision on. The top's die is
309.852 x 464.670 um (143,979 um2, height 1.4997 times the width), as set
by the top's floorplan in run cts-top-12 and kept by every run since.
A later RTL change needs a reason from a report, a review or a failing
test, given in its commit.

## Targets and results

The following table gives each target of the specification against the
latest measured figure and the run that measured it. Runs are listed in
`runs/runs.csv`; figures after placement use estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | lane signed off with +80.0 ps setup at SS (extracted); maintenance +26.5 ps (extracted, sign-off); top -27.0 ps after the clock tree (estimated) | signoff-lane-5, signoff-maint-5, cts-top-12 |
| Throughput | 3,750 lookups/us | 3,750 lookups/us | bench `workload` |
| Latency | 16 cycles at most | 10 cycles | bench `workload` |
| Cells | lane 21,000, maintenance 19,000, top 13,000 (estimates) | lane 9,044, maintenance 9,580, top 20,222 placed (PROFILES 8) | place-1 |
| SRAMs | 27 | 27 | place-1 |
| Utilization | lane 54%, maintenance 53% | lane 53.4% routed (a miss, listed); maintenance 53.4% routed | signoff-lane-5, signoff-maint-5 |
| Channels | 12 um at most | 12 um | place-1, `make check-floorplan` |
| Outline | 1.5 tall as wide | 309.852 x 464.670 um (1.4997) | place-1 |
| SLVT share | 32% at most | 0.15% or less a level (`make vt-share`) | place-1 |
| Clock insertion, skew | 595 ps, 100 ps | at the top's clock tree (estimated, SS): top registers 441.3 to 591.3 ps (the request groups 40 ps early by design), partition pins 289.1 to 361.6 ps; lane alone 149.5 to 238.1 ps, maintenance 170.7 to 241.6 ps; flat timing across the levels not run | cts-top-12, signoff-lane-5, signoff-maint-5 |
| Static IR drop | 2% a rail (0.6% a partition, 1.4% top) | lane 0.46%; maintenance 0.618% VSS (a miss, listed); top not analysed | signoff-lane-2, signoff-maint-5 |
| Hold | clean at SS and FF | lane +9.5 ps, maintenance +20.9 ps at FF (extracted, sign-off); top +3.8 ps at FF after the clock tree (estimated) | signoff-lane-5, signoff-maint-5, cts-top-12 |
| Revision B | result pins north, 500 ps out, 520 ps in | not started | none |

## Building

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command (about 6 minutes on 15 cores): reference model tests, signoff's lock, design, bench, coverage and mutants at every level, the lane through global placement with the flow and floorplan checks, `signoff --early` on every level, and the four-state simulation |
| `make place` | every level through placement (`THREADS` pins the thread count, default 4) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make scan-shift` | flushes a pattern through every scan chain of the placed netlists; a cut and a bypassed lane chain must fail |
| `make four-state` | Icarus four-state run of the RTL: no control output unknown after reset (also in CI) |
| `make vt-share` | SLVT share of every level against the 32% limit; a lane swapped to SLVT must fail |
| `make early` | `signoff --early` on every placed level |
| `make signoff` | every level to GDS, `signoff run` on each, then flat timing (`make flat-timing`, SS and FF, with a run that leaves one lane's parasitics out and must fail) and the checks on the final databases; writes its wall time to `build/signoff/duration.txt`. It has not yet completed in one run |
| `make ecmp_lane-eco` (any level) | the timing ECO on a routed database (stage 5_3_eco) |
| `make model` | the Murphi model of the table update protocol (needs the Debian package `rumur`; outside CI) |

Stages follow the content of their inputs, not their dates, so a build
folder that outlives the checkout is reused only where nothing changed.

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

- The maintenance partition misses its static VSS drop, 0.618% against
  0.6%, in the top rows beside pool 0's SRAM clock pin (run
  signoff-maint-5). Halving its M5 strap pitch met the drop (0.32%) but
  took M5 tracks from the clock routes, which then broke the 60 ps clock
  slew limit on 26 pins (run signoff-maint-2). Its timing ECO's route once
  left 34 clock-to-rail markers whose cause was not found (run
  route-maint-2); with hold repaired at global route the ECO passes the
  routed database nearly unchanged.
- The top: the global router obstructs its top layer wherever a
  hardened block obstructs the layer below, so with M7 as the top layer it
  saw no M7 over the partitions. The top's global route therefore runs up
  to M8 with M8's capacity set to zero, and the detailed route keeps to M7
  (runs grt-top-probe-13, grt-top-14). Hold repair at global route routed
  each hold buffer again over the whole gcell grid and ran for over an
  hour on the top, so the top's hold is left to the clock tree stage and
  the ECO (runs grt-top-14, grt-top-15). The detailed route of run
  grt-top-17 fell from 26,076 markers to 5,274 in 9 iterations and was not
  converging: the west strip holds the request registers and about 6,700
  of the top's 10,155 hold buffers at up to 78% cell area. The next step is
  fewer cells there (fewer hold buffers on the request paths, or a wider
  strip). The top's GDS, its sign-off in both modes, flat timing across
  the hierarchy (`scripts/flat_timing.tcl`, run so far on the lane alone)
  and the checks on the final databases (scan shift, floorplan targets,
  SLVT share) have not run. Records are in `runs/2026-12-23-top-route.rst`.
- `make signoff` has not completed in one run, so its duration is not yet
  recorded.
- Static IR drop has not been analysed on the top.
- The routed lane's utilization is 53.4% against 54% (row in
  `signoff/pending`); the final-database check allows one point under,
  since the outline's height moves in steps of 0.8 points.
- Revision B (the chip-floorplan ECO) has not been started.
- The locked cell limits double the specification's estimates (rows in
  `signoff/pending`).
- The lane and maintenance partitions came out at about half their size
  estimates and the top at about 17,000 cells; the estimates are corrected in
  `doc/plan.rst`. With small lanes, the 1.5 outline leaves a south band of
  about 99 um that is mostly empty.
