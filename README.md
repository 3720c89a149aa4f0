# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Sorted visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all. The flush buses of the three western lanes cross the lanes east of them in two
halves, through a split and a join station in the channels.

![The finished slice with its M6 (blue) and M7 (pink) wires over the four lanes, the merge and in the channels](runs/slice_routing_rederive.png)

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

Every figure below comes from the rederive run (`runs/rederive.rst`) unless its Run column names another;
`runs/runs.rst` has the table of runs. Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +32.9 ps, merge +8.5 ps, slice +44.0 ps, by sign-off | rederive |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +9.2 ps, merge +8.2 ps, slice +11.4 ps, by sign-off | rederive |
| Placement timing within 5% of the period | WNS >= -45 ps | lane -12.0 ps, merge -38.2 ps; slice +49.9 ps | rederive |
| Slice global route without overflow | 0 at the flow's adjustment | 0 at no further adjustment; route and ECO stages ended with 0 violations | rederive |
| Bus segments and port budgets (flat timing, four placements) | every segment meets, every budget holds | every segment meets (setup worst +132.0 ps, flush of `u_lane0`; hold worst +21.2 ps); every budget line holds, least margin 22 ps for setup and 6 ps for hold | rederive |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the final gate netlists | own tests `latency_tb`, `run_gates.sh` (rederive) |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the final gate netlists | same |
| No control output unknown after reset | none | none on RTL; none on the final gate netlists | own tests `reset_x_tb`, `run_gates.sh` (rederive) |
| SLVT share | <= 35% of cells | lane 7.8%, merge 9.6%, top 8.0%, whole slice 8.2% with the lane counted four times | rederive |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 59.9% and 56.5% final (sign-off) | rederive |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.51%, merge 0.34%, fed at the stack sites; slice 2.34% on `VDD` and 1.92% on `VSS` at the assumed bump map, by sign-off | rederive |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100 (one survivor, see Open), slice 100 / 100 | rederive |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | rederive |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone, and at the slice all 29 chains from its ports, on the final databases | rederive |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | **grd_lane, grd_merge and grd_slice SIGNOFF PASS** (28, 28 and 29 checks passed) | rederive |

Cells against the requirements' estimates, without fill and taps:

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,311 |
| merge | 19,000 | 21,594 | 28,350 |
| top's own | 11,000 | 7,866 | 15,472 |
| slice | 122,000 | 103,764 | 141,066 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. `.ci/run` in a fresh clone of `328a367` with an empty `HOME` gave "ci: 12 passed, 0 failed" in 822 s at 4
threads, with the release-1.1 build running beside it, within the aim of 20 minutes.

## Status

Figures are from commit `cf904c4`'s flow (rederive record) unless a line names another run; this README's commit
adds only records, documents and the list of open items to it.

Closed since release 1.0:

- Slice sign-off: the slice gives SIGNOFF PASS by a whole run on a layout built by `make` (rederive record). IR
  drop is 2.34% on `VDD` against 2.4% with main's three-cut stacks (release: 2.57%), DRC passes on the check's
  sampled windows, and LVS traces the GDS to the cells' pins (the kit has no LVS deck).
- Port budgets (rederive build): each partition port budget was the worst figure of its port group in flat timing of built layouts,
  with about 30 ps of setup and 10 ps of hold margin; main now sets them by the segment-sharing rule (Tislit-GRD
  plan, Port budgets). Five were derived again from the finished pin-bands layouts,
  where three lines missed (the lane's grant at `u_lane0` by 48 ps, 110 ps of whose outside delay was clock skew;
  its credit's hold by 8 ps; the merge's scan inputs' hold by 7 ps) and two had no margin left. Both partitions were
  rebuilt and signed off against them, and flat timing of the rebuilt layouts passes every segment and every budget
  line in all four lane placements (integration notes, Partition port budgets).
- Slice slew: the two pins over 320 ps (342.0 and 321.0 ps) had read 301 and 295 ps on the routed wires and went
  over when the ECO's detailed route routed them again. The slice's ECO repair now keeps the lane's 10% slew margin;
  its repair added 32 cells, and the finished layout has no pin over the limit by sign-off.
- Routing markers at the merge's west side: each flush port keeps one band of the merge's west edge, and the slice's
  route and ECO stages end with 0 violations (pin-bands record).
- Latency and four-state reset on the final gate netlists: both bounds met (3 and 3 cycles) and no control output
  unknown after reset; the latency run took 1,262 s against its 1,800 s limit.

Open:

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Build results go to `build/`, which is not committed.
