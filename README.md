# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all. The flush buses of the three western lanes cross the lanes east of them in two
halves, through a split and a join station in the channels.

![Release 1.1 slice with its M6 (blue) and M7 (pink) wires over the four lanes, the merge and in the channels, drawn from the final database of run release-1.1e](runs/slice_routing_release-1.1e.png)

## Targets and results

**Release-1.1e signs off all three levels; release 1.1 is not complete.** The fifth clean build of release 1.1,
one `make -j3 THREADS=8 signoff` of `8f686ca` in a fresh clone with an empty build folder (run "release-1.1e",
10,689 s), gave **SIGNOFF PASS for `grd_lane`, `grd_merge` and `grd_slice`**, and every own check passed but one:
the flat-timing margin check, where the lane's scan inputs at `u_lane2` keep 7.0 ps of hold margin against the
8 ps asked for (`runs/release-1.1.rst`). Main's later commits (`d4e23a2`, `fb93de0`) add the slice repair's own
constraints for those paths. They change the slice's layout and have been built only in a scratch run, so main
at this commit is not signed off, and the next clean build of main is the release candidate.

The work since release-1.1b, each in its record:

- The slice's ECO stage no longer stops on RSZ-0074: every round after the first clears the stored guides and
  routes globally anew at the route stage's layer adjustment, and the stage repairs again only while the rounds
  make progress, up to three (ECO rounds record). From release-1.1b's route database the stage ran without the
  error (eco-rounds-a); on the layout with M6 whole it passed its judge after one round (eco-rounds-b, -d), and a
  second run of the stage from the same database gave the same final DEF (eco-repeat-b).
- The slice's final database gives the lane master its delivered M5 obstruction back (`8f686ca`), so sign-off's
  `macros` check compares it equal to the lane's LEF.
- The M6 supply over the lanes: the global router halved M6 over the lane abstract's M5 obstruction (4 of the 9
  tracks in a gcell). The slice now obstructs M5 over the lanes itself and reads the abstract without that
  obstruction, so the router counts all of M6 (2,022 tracks across a lane instead of 908); crossings of `u_lane2`
  with guides in the north strip fell from 70 to 1, and the route stage's extraction has no crossing repeater over
  288 ps (m6-supply record).
- The merge's ECO repairs with a 10% slew margin, as the lane's and the slice's do.
- The slice IR difference: the crossings-b run counted the partitions at 0 mW, since its folder had no partition
  runs; the figure does not move with the route (IR trace record).

The table gives the figures of release-1.1e, with earlier runs named where they add to them. `runs/runs.rst` has the
table of runs. Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +24.2 ps, merge +8.4 ps, slice +46.1 ps (sign-off) | release-1.1e |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.7 ps, merge +7.2 ps, slice +19.2 ps (sign-off) | release-1.1e |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +18.0 ps, **merge -53.2 ps** (rederive -38.2); slice +49.9 ps | release-1.1e |
| Slice global route without overflow | 0 at the flow's adjustment | 0, and 0 route violations; with M6 whole the global route takes 13 s instead of 5 min 45 s | release-1.1e, m6-supply |
| Slew on the crossings at the route stage's own extraction | <= 288 ps (90% of 320) | no crossing repeater over 288 ps (12 pins over, worst 312.6 ps, all read-word logic beside the plane store; none over 320); release-1.1b: 23 pins over, worst 539.6 ps | release-1.1d, m6-supply, release-1.1b |
| Bus segments and port budgets (flat timing, four placements), with 30 ps of setup and 8 ps of hold margin | every segment and budget line | every segment meets (setup worst +202.9 ps, hold worst +26.3 ps) and every budget line holds; **two lines keep 7.0 ps of hold margin** (the lane's scan inputs at `u_lane2`, FF and SS), the rest keep the margins (merge `drain_ready` setup exactly 30.0 ps) | release-1.1e |
| Throughput, runs of four, no misses | >= 111.11 per 1,000 cycles (16 per 144) | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the final gate netlists | own tests (release-1.1e) |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the final gate netlists | own tests (release-1.1e) |
| No control output unknown after reset | none | none on RTL; none in 300 cycles on the final gate netlists | own tests (release-1.1e) |
| SLVT share | <= 35% of cells | lane 7.7%, merge 9.5%, top 8.1%, whole slice 8.1% with the lane counted four times | release-1.1e |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 60.1% and 56.7% final (sign-off) | release-1.1e |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.50%, merge 0.33%, fed at the stack sites; slice 2.34% at the assumed bump map, worst in `u_lane3`; the 1.44% of the crossings-b run is withdrawn (partitions counted at 0 mW) | release-1.1e, IR trace |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100 (one survivor, see Open), slice 100 / 100 | release-1.1e |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | release-1.1e |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone; at the slice all 29 chains from its ports | release-1.1e |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | grd_lane **SIGNOFF PASS** (28 passed); grd_merge **SIGNOFF PASS** (28 passed); grd_slice **SIGNOFF PASS** (29 passed; DRC 0 judged markers on 202 sampled windows; LVS by tracing, since the kit has no deck) | release-1.1e |

Cells against the requirements' estimates, without fill and taps (release-1.1e's final layouts):

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,637 |
| merge | 19,000 | 21,594 | 28,948 |
| top's own | 11,000 | 7,866 | 15,462 |
| slice | 122,000 | 103,764 | 142,958 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. `.ci/run` in a fresh clone of `da8d721` with an empty `HOME` gave "ci: 15 passed, 0 failed" in 1,090 s at 4
threads, within the aim of 20 minutes, beside the release-1.1e build on the same machine.

## Status

Figures are from the runs that the table names, most from release-1.1e (`8f686ca`). The README's commit adds to
that commit the slice repair's constraints (`d4e23a2`, `fb93de0`, in a scratch build only), records and documents.

Closed in this work:

- Sign-off at all three levels from one clean build (release-1.1e), with every own check but the flat margins.
- The slice's `macros` check: the final database gives the lane master its delivered M5 obstruction back.
- The slice's ECO stage: rounds after the first on a global route of their own (no RSZ-0074 from release-1.1b's
  database), the route stage's adjustment recorded and used, progress-bound rounds up to three, a repeat test of
  the stage (`make eco-repeat`, `tests/eco_repeat.sh`) and a CI test of the round rules (ECO rounds record). In
  release-1.1d and release-1.1e it passed its judge after one round.
- The first round's two pins over 320 ps in release-1.1b read: `wire4342/A` was on a net that the repair made,
  `wire3308/A` on one that it left and that was already over the limit on the route stage's wires; both were lane
  crossings routed two to three times their span, so every net is still routed again in each round.
- The M6 supply over the lanes found and given back (m6-supply record, plan and bus-tracks tables).
- Slew on the crossings at the route stage (`crossing-slew-route`, the fourth attempt): no crossing repeater over
  288 ps on the layout with M6 whole, in m6-supply and in release-1.1d and 1.1e; the read-word pins beside the
  plane store (up to 312.6 ps, none over 320) are left to the ECO.
- The merge's ECO slew margin of 10% (worst pin 288.5 ps at sign-off, was 319.1).
- The slice IR difference traced: the scratch run that read 1.44% had no partition power.

Open:

- Release 1.1 as a whole: the flat-timing margin check fails in release-1.1e on the lane's scan inputs at
  `u_lane2` (7.0 ps of hold margin against 8). The slice repair's constraints for those paths are on main. In the
  scan-repair scratch build of the slice the margin check passed (18 ps at `u_lane2`), setup and hold came out at
  +42.6 / +19.1 ps, and sign-off passed every check whose inputs were present (release record); its scan shift and
  gate-level tests did not run to their end. A clean build of main has to show all three levels and every own
  check passing.
- The merge's `drain_ready` keeps exactly 30.0 ps of setup margin in flat timing, at the check's limit.
- The lane's first ECO round needs the route stage's guides: with a new global route it lost 107 ps of setup
  (eco-rounds-c). The cause is not found; the first round therefore does not route globally anew.
- The merge's placement timing, -53.2 ps against -45 ps (5% of the period), in both release runs: its
  `drain_ready` budget of 445 ps by the rule leaves 437 ps for the fanout to 514 drain registers, which gets its
  timing repair only after the clock tree (+4.3 ps at sign-off). It stands in `signoff/pending`.
- A surviving mutant of the merge (29 of 30 caught, above the 85% limit, in every recorded run): the reset taken
  off the merge's `arriving` flag (a read issued in the last cycle). Read from the RTL, not proven: the first reset
  cycle clears the buffers' `complete` flags, so no read issues after it and `arriving` is 0 from the second reset
  cycle on; only a reset shorter than two cycles would show the change, and the interface page sets the minimum at
  four. The bench already resets part-way through a drain (`reset_clk`, `reset_min`); no test within the
  specification was found that can catch it (rederive record).
- Slice IR at 2.34% against 2.4% (release-1.1e, worst in `u_lane3`) leaves 0.06 points; the grid was not changed
  in this work.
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
port-budget tables, `make handoff` with the plan and budgets, release 1.0, the release run's summary of every step,
the ECO judged on its own extraction, the repeatable slice floorplan and clock tree, shift-mode port budgets by the
segment-sharing rule, the flat-timing margin check, and the crossings' M3 and repeater sizing.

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
| `make own-checks` | scan shift, SLVT share, flat timing and its margins (30 ps setup, 8 ps hold) |
| `make eco-repeat` | runs the slice's ECO stage a second time from the same route database and compares the final DEF |
| `make handoff` | GDS, netlist, SPEF, DEF and SDC of every level, with LEF and Liberty of the partitions, in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks; every step runs even after one fails, and the run ends with each step's verdict (`build/signoff.log`) |

Build results go to `build/`, which is not committed.
