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

**Main is not signed off.** Release 1.1 was built twice from a clean checkout by one `make signoff`, and neither
run passed (`runs/release-1.1.rst`). The second run, of `051f58a` (run "release-1.1b"), gave **SIGNOFF PASS for
`grd_lane` and `grd_merge`**, but the slice's ECO stage stopped in its second round on an OpenROAD error (RSZ-0074,
the repair could not build a net's tree from the global route at a join station's register), so the
slice has no final layout in that build, and its sign-off and the own checks on the final netlists did not run. A
second build of the slice's route and ECO from the same clock tree repeated the release's figures and stopped on
the same error at the same pin. The first run, of `328a367` (run "release-1.1"), failed at the merge, whose causes
`02608fb` fixed; its slice passed every check of its own.

The table gives the partitions' figures from release-1.1b and the slice's from release-1.1, the last run that
finished the slice, with other runs named where they add to them. `runs/runs.rst` has the table of runs. Power and
IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +24.2 ps, merge +4.3 ps (sign-off); slice +46.9 ps (sign-off, release-1.1), +46.5 ps after the first ECO round of release-1.1b | release-1.1b, release-1.1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.7 ps, merge +8.3 ps (sign-off); slice +9.9 ps (sign-off, release-1.1), +19.5 ps after the first ECO round of release-1.1b | release-1.1b, release-1.1 |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +18.0 ps, **merge -53.2 ps** (rederive -38.2); slice +49.9 ps | release-1.1b |
| Slice global route without overflow | 0 at the flow's adjustment | 0, and 0 route violations | release-1.1b |
| Slew on the crossings at the route stage's own extraction | <= 288 ps (90% of 320) | **23 pins over, worst 539.6 ps** (a detour over `u_lane2` through the north strip); crossings-b: no crossing repeater over 288 ps (11 pins over, worst 321.1 ps, the plane store's read data); release-1.1: 30 over, worst 449.1 ps | release-1.1b, crossings-b |
| Bus segments and port budgets (flat timing, four placements), with 30 ps of setup and 8 ps of hold margin | every segment and budget line | **not run in release-1.1b** (no slice netlist); on the crossings-b slice with release-1.1's partitions every line passes and keeps the margins (208 budget lines, 114 segments; narrowest 8.0 ps of hold, lane flush outputs at `u_lane1`) | crossings-b |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the final gate netlists | own tests (release-1.1) |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the final gate netlists | own tests (release-1.1) |
| No control output unknown after reset | none | none on RTL; none on the final gate netlists | own tests (release-1.1) |
| SLVT share | <= 35% of cells | lane 7.6%, merge 9.7%, top 8.0%, whole slice 8.1% with the lane counted four times | release-1.1 |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 60% and 57% final (flow) | release-1.1b |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.50%, merge 0.33%, fed at the stack sites; slice 2.34% at the assumed bump map (release-1.1), 1.44% on the crossings-b layout | release-1.1b, release-1.1, crossings-b |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100 (one survivor, see Open); slice 100 / 100 (release-1.1) | release-1.1b |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% (release-1.1) | release-1.1b |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone (release-1.1b); at the slice all 29 chains from its ports (release-1.1) | release-1.1b, release-1.1 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | grd_lane **SIGNOFF PASS** (28 passed); grd_merge **SIGNOFF PASS** (28 passed); **grd_slice not run** (its ECO stage stopped) | release-1.1b |

Cells against the requirements' estimates, without fill and taps (final layouts; partitions of release-1.1b, top of release-1.1):

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,641 |
| merge | 19,000 | 21,594 | 28,942 |
| top's own | 11,000 | 7,866 | 15,480 |
| slice | 122,000 | 103,764 | 142,986 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. `.ci/run` in a fresh clone of `051f58a` with an empty `HOME` gave "ci: 13 passed, 0 failed" in 1,205 s at 4
threads, 5 s over the aim of 20 minutes, with a slice ECO run beside it on the same machine.

## Status

Figures are from the runs that the table names; the README's commit adds records and documents to `051f58a`.

Closed in this work:

- Shift-mode port budgets by the segment-sharing rule, group by group: each functional group keeps its hold budget
  and takes a setup budget by the rule from the shift mode's flat timing, and the scan ports take both by the rule
  (plan, Port budgets). Both partitions signed off against them (release-1.1b).
- A flat-timing margin check (`make flat-margins`, in the own checks and the release summary): every segment and
  budget line must keep 30 ps of setup and 8 ps of hold. It fails release 1.1's tables on 9 lines and passes the
  crossings-b layout's; CI shows it failing on three bad inputs.
- The slice's hold repair keeps 20 ps after the route and in the ECO. The release segment of `u_lane0`, +6.4 ps in
  release 1.1's flat timing, was +27.2 ps on the crossings-b layout.
- Crossings built for slew (crossings record): little M3 in the channels between the partitions, a 10% slew margin
  in the route stage's repair, and crossing repeaters sized once legalized (the clock-tree stage had sized only 457
  of them, now 1,706). On the crossings-b layout no crossing repeater was over 288 ps at the route stage.
- Both partitions signed off from a clean build of the release commit (release-1.1b), the merge for the first time
  inside a release run.

Open:

- The slice's ECO stage stops in its second round on RSZ-0074 in both builds of `051f58a` (release-1.1b and its
  second build), and also without the channel M3 setting, so that setting is not the cause; the cause is not found
  (release-1.1 record). Until the slice finishes, release 1.1 has no slice sign-off, no flat timing, no slice scan
  shift, no SLVT share and no gate-level tests on its netlists. It stands in `signoff/pending`.
- Slew on the crossings at the route stage: met on the crossings-b layout, missed on release-1.1b's (23 pins over
  288 ps, worst 539.6 ps), where full M6 over `u_lane2` sent crossings through the north strip on M7 and M5. Three
  attempts (a repeater in every channel with `BUFx12f` on long nets; little M3 in the channels with the route-stage
  margin; sizing after legalization) have not made it hold on every layout; the ECO repairs the pins on their
  extraction. It stands in `signoff/pending`.
- The merge's placement timing, -53.2 ps against -45 ps (5% of the period), in both release runs: its
  `drain_ready` budget of 445 ps by the rule leaves 437 ps for the fanout to 514 drain registers, which gets its
  timing repair only after the clock tree (+4.3 ps at sign-off). It stands in `signoff/pending`.
- The merge's worst slew at sign-off is 319.1 ps against 320 ps (release-1.1b), a margin of 0.9 ps.
- A surviving mutant of the merge (29 of 30 caught, above the 85% limit, in every recorded run): the reset taken
  off the merge's `arriving` flag (a read issued in the last cycle). Read from the RTL, not proven: the first reset
  cycle clears the buffers' `complete` flags, so no read issues after it and `arriving` is 0 from the second reset
  cycle on; only a reset shorter than two cycles would show the change, and the interface page sets the minimum at
  four. The bench already resets part-way through a drain (`reset_clk`, `reset_min`); no test within the
  specification was found that can catch it (rederive record).
- Slice IR: 2.34% against 2.4% on `VDD` in release 1.1 (worst at `u_lane3`); the crossings-b layout read 1.44%
  with the same configuration and the sign-off command at 1.6d, at a different worst point (an SRAM of the plane
  store). The difference has not been traced.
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
the ECO judged on its own extraction, the repeatable slice floorplan and clock tree, and CI ("ci: 13 passed, 0
failed", fresh clone of `051f58a`, empty `HOME`, 1,205 s).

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
| `make handoff` | GDS, netlist, SPEF, DEF and SDC of every level, with LEF and Liberty of the partitions, in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks; every step runs even after one fails, and the run ends with each step's verdict (`build/signoff.log`) |

Build results go to `build/`, which is not committed.
