# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Sorted visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all. The flush buses of the three western lanes cross the lanes east of them in two
halves, through a split and a join station in the channels.

![Release 1.1 slice with its M6 (blue) and M7 (pink) wires over the four lanes, the merge and in the channels (drawn from the second build of its route, ECO and finish, whose layout is identical to the release build's)](runs/slice_routing_release-1.1.png)

## Targets and results

**Main is not yet signed off by a clean `make signoff`.** The verdicts in the table come from the rederive build:
both partitions and the slice built by `make` at commit `cf904c4` in a working build folder, stage by stage, and
each level signed off there by a whole `signoff run --record` (SIGNOFF PASS for `grd_lane`, `grd_merge` and
`grd_slice`, rederive record). Main has changed the build since: port budgets by a segment-sharing rule, an ECO
stage judged on its own extracted wires, and a slice floorplan and clock tree that repeat exactly.

Release 1.1 is one clean `make signoff` of `328a367` (`runs/release-1.1.rst`): `grd_lane` SIGNOFF PASS (setup
+14.1 ps, hold +3.6 ps), **`grd_merge` SIGNOFF FAIL** on slack (setup -0.8 ps at SS on an internal path after the
ECO's route, and shift-mode hold -9.3 ps at FF on `tile_close_count`, whose functional hold budget the rule had made
more lenient than the shift mode's). The causes are fixed in `02608fb` (hold budgets capped at the shift mode's; the
ECO's judge also reads setup and hold on its own extraction) and are not yet through a clean build. The slice's
layout in the release build, and a second build of its route, ECO and finish stages from the same clock tree, are
identical (DEF, netlist and parasitics).

Repeatability: from the same clock-tree database the slice's route stage repeats exactly at 8 threads (three runs,
identical extraction and final netlist). Before `328a367` the slice's floorplan and clock tree did not: its station
groups took their cells in the order of their handles' addresses, and the mirroring after the clock tree flipped
some of the stations' clock delay buffers differently from run to run, so two clean builds could route differently.

The table gives release 1.1's figures: the clean build of `328a367` (`runs/release-1.1.rst`, run "release-1.1"),
with the rederive build's figure beside a miss where it passed. `runs/runs.rst` has the table of runs. Power and IR
rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +14.1 ps; **merge -0.8 ps** (one internal path; rederive +8.5); slice +46.9 ps | release-1.1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +3.6 ps (shift FF); **merge -9.3 ps** (shift FF, `tile_close_count`; rederive +8.2); slice +9.9 ps | release-1.1 |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +18.0 ps, **merge -53.2 ps** (rederive -38.2); slice +49.9 ps | release-1.1 |
| Slice global route without overflow | 0 at the flow's adjustment | 0 at no further adjustment; route and ECO stages ended with 0 violations | release-1.1 |
| Bus segments and port budgets (flat timing, four placements) | every segment meets, every budget holds | every segment meets (setup worst +178.8 ps, `tile_free`; hold worst +6.4 ps, release of `u_lane0`); **one budget line fails**: the merge's far `flush2_` bits in the shift mode at FF, 79 ps outside against 80 | release-1.1 |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the final gate netlists | own tests (release-1.1) |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the final gate netlists | own tests (release-1.1) |
| No control output unknown after reset | none | none on RTL; none on the final gate netlists | own tests (release-1.1) |
| SLVT share | <= 35% of cells | lane 7.6%, merge 9.7%, top 8.0%, whole slice 8.1% with the lane counted four times | release-1.1 |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 60.3% and 56.5% final (sign-off) | release-1.1 |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.51%, merge 0.32%, fed at the stack sites; slice 2.34% at the assumed bump map, by sign-off | release-1.1 |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100 (one survivor, see Open), slice 100 / 100 | release-1.1 |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | release-1.1 |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone; at the slice all 29 chains from its ports, on the final databases | release-1.1 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | grd_lane **SIGNOFF PASS** (28 passed); grd_merge **SIGNOFF FAIL** (27 passed, failed: slack); grd_slice **SIGNOFF FAIL** (28 passed, failed: levels, which reads the merge's failed run; every check of its own passed) | release-1.1 |

Cells against the requirements' estimates, without fill and taps (final layouts of release 1.1):

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,869 |
| merge | 19,000 | 21,594 | 28,389 |
| top's own | 11,000 | 7,866 | 15,480 |
| slice | 122,000 | 103,764 | 143,345 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. `.ci/run` in a fresh clone of `328a367` with an empty `HOME` gave "ci: 12 passed, 0 failed" in 822 s at 4
threads, with the release-1.1 build running beside it, within the aim of 20 minutes.

## Status

Figures are from the release-1.1 build of `328a367` unless a line names another run. This README's commit adds to
`328a367` the fixes for release 1.1's misses (`02608fb`, `154673e`), which no clean build has yet been through,
and records and documents.

Closed in this work:

- Release run: `make signoff` makes every step even after one fails, keeps `build/signoff.log` and ends with each
  step's verdict; since `154673e` a failed partition sign-off no longer skips the slice's (in release 1.1 it did,
  and the slice's sign-off was run by hand with the same command in the same build, see the record).
- Repeatability: the slice's route stage repeats exactly at 8 threads from the same clock-tree database (three
  runs). The slice's floorplan and clock tree now repeat too: station groups in name order, and no mirroring after
  the clock tree, which had flipped some clock delay buffers differently from run to run. In release 1.1 a second
  build of the slice's route, ECO and finish from the release's clock tree gave an identical layout, and
  `signoff run --only electrical,slack,clocks` on it passed all three (SIGNOFF PARTIAL, 3 passed).
- Port budgets by the segment-sharing rule (Tislit-GRD plan, Port budgets; `scripts/budget_rule.py`), from flat
  timing's worst outside delay and the limit that the partition's own path accepts; the tables are generated from
  release 1.1's flat timing (`make bus-tables`).
- ECO judged on its own extraction: slew at SS, setup at SS and hold at FF (`flow/eco_judge.tcl`); a failing
  round gets a second round, then the stage fails. It catches release 1.1's merge (setup -0.8, hold -4.6 ps).
- CI: "ci: 12 passed, 0 failed" in 822 s, in a fresh clone of `328a367` with an empty `HOME`.

Open:

- Release 1.1 is not signed off. `grd_merge` gave SIGNOFF FAIL on slack (setup -0.8 ps at SS on one internal path
  after the ECO's route, which the ECO's judge did not yet read; shift-mode hold -9.3 ps at FF on `tile_close_count`,
  whose functional hold budget the rule had made more lenient than the shift mode's), and its placement timing
  (-53.2 ps) misses the 5% target. The merge alone, built at `02608fb` from an empty build folder, gave SIGNOFF PASS (29 passed; setup +4.3 ps, hold +8.3 ps); no slice has been built on it, and `154673e` changes it again. The slice's whole sign-off gave SIGNOFF FAIL on `levels` alone, which reads the merge's failed run: its own 28 checks passed (setup +46.9 ps, hold +9.9 ps, IR 2.34%, clock-pin slew 43.3 ps, worst slew 300.4 ps, DRC on the check's sampled windows, LVS traced to the cells' pins).
- Flat timing of release 1.1 fails one budget line (the merge's far `flush2_` bits, shift mode at FF, 79 ps outside
  against 80; fixed in `154673e`, not yet built), and several lines keep less than the 30 ps of setup and 8 ps of
  hold margin asked for: the lane's `scan_in` in the shift mode (18 ps setup), `vin_release` at `u_lane0` (1 ps of
  hold in the shift mode, 6 ps in the functional), the merge's catch-all inputs in the shift mode (2 ps), and the
  release segment of `u_lane0` (+6.4 ps of hold). The shift mode's budgets are not yet set by the rule, and the
  rule's hold share (12 ps) did not cover the change at `vin_release` between the rederive and release layouts
  (8 ps). A second slice layout from other inputs has not been timed flat; the second build from the same inputs
  is identical and gives the same figures.
- A surviving mutant of the merge (29 of 30 caught, above the 85% limit, in every recorded run): the reset taken
  off the merge's `arriving` flag (a read issued in the last cycle). Read from the RTL, not proven: the first reset
  cycle clears the buffers' `complete` flags, so no read issues after it and `arriving` is 0 from the second reset
  cycle on; only a reset shorter than two cycles would show the change, and the interface page sets the minimum at
  four. The bench already resets part-way through a drain (`reset_clk`, `reset_min`); no test within the
  specification was found that can catch it (rederive record).
- Slice IR margin: 0.06 points under the 2.4% limit on `VDD` (worst at `u_lane3`), at the assumed bump map of the
  integration notes; a change to the top's cells or to the bump map can cross it.
- Slew on the crossings by construction: the route stage's own extraction of the rederive slice has 30 pins over
  288 ps (90% of the limit) and 11 over 320 ps, worst 425.3 ps, on repeater segments across `u_lane1` whose ends
  climb about 60 um on M3 from the repeater rows to the M6 track (global route guides; 6.05 kOhm and 49 fF on one
  such net). The ECO stage repairs them on the extracted wires and now judges its own result (a second round, then
  failure, while any pin is over 320 ps); the target of 288 ps at the route stage needs repeater rows at the track's
  height or climbs kept on M5 and M7, which are not built (release-1.1 record).
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The gate
  latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The flow's shift-mode SDCs hold `scan_en` at 1 on the port, which turns off every clock gate's rising arc in
  OpenSTA, so the flow leaves gated registers untimed in shift (sign-off times them).
- The bench's buffer-round check pins the design's cycle timing from the plan's round, and accepts 251 cycles only
  for a piece in `u_lane3`, which the bench cannot tell apart from the other lanes.

Closed earlier: the specification and review table, the reference model, the RTL, the testbench, sign-off's function
checks at every level, the own RTL tests, the lane's clock-pin slew, the slice's clock-pin slew and port skew, the
slice's global route without overflow, the V6 spacing markers of the grid stacks, the generated bus-segment and
port-budget tables, `make handoff` with the plan and budgets, release 1.0 and CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking slice testbench |
| `model/` | the reference model |
| `tests/` | own tests, and the generated cases in `tests/cases/` with their generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | own checks, model generators and build utilities |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `doc/` | the plan, the interface, integration notes and the design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which
the project needs and does not contain: only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the landing checks; this is the test command that CI runs |
| `make synth` | synthesis of all three levels |
| `make place` | floorplan, power grid and placement of all three levels |
| `make own-tests` | latency, lane rule and four-state reset simulations on RTL |
| `make own-tests-gates` | the latency and four-state reset simulations on the final gate netlists |
| `make own-checks` | scan shift, SLVT share and flat timing |
| `make handoff` | GDS, netlist, SPEF, DEF and SDC of every level, with LEF and Liberty of the partitions, in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks; every step runs even after one fails, and the run ends with each step's verdict (`build/signoff.log`) |

Build results go to `build/`, which is not committed.
