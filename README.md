# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all. The flush buses of the three western lanes cross the lanes east of them in two
halves, through a split and a join station in the channels.

![Release 1.2 slice with its M6 (blue) and M7 (pink) wires over the four lanes, the merge and in the channels, drawn from the final database of run release-1.2a](runs/slice_routing_release-1.2a.png)

## Targets and results

**Release-1.2a signs off all three levels; the release is not complete.** One `make -j3 THREADS=8 signoff` of
`efc9ca4` in a fresh clone with an empty build folder (run "release-1.2a", 10,299 s) gave **SIGNOFF PASS for
`grd_lane`, `grd_merge` and `grd_slice`**, and every own check passed but one: the flat-timing margin check, where
the merge's `drain_ready` input keeps 29.0 ps of setup margin against the 30 ps asked for (`runs/release-1.2.rst`).
The README's figures come from that run unless a row names another.

What release 1.2 carries beyond release-1.1e, each in its record:

- The APB bridge's reset mend (`6ba7a74`): an access cut by `rst_n` has no effect after the reset. The register
  file's request synchronizer is no longer cleared by the reset, so a request held across it is ignored until it
  drops; the bridge takes `rst_n` through a synchronizer before its state; the minimum `rst_n` is 3 `pclk` cycles.
  The bench's cut-write sweep fails on the old RTL and passes on the new (release-1.2 record, design review R29).
- The throughput target is the requirements' 16 visibilities per 144 cycles, 111.11 per 1,000 (`efc9ca4`).
- The slice repair's own constraints for the lane's scan inputs (`fb93de0`): `u_lane2`'s scan inputs, which kept
  7.0 ps of hold margin in release-1.1e, now keep 16 ps.

The table gives the figures of release-1.2a, with earlier runs named where they add to them. `runs/runs.rst` has the
table of runs. Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +24.2 ps, merge +8.4 ps, slice +38.6 ps (sign-off) | release-1.2a |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.7 ps, merge +7.2 ps, slice +18.1 ps (sign-off) | release-1.2a |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +18.0 ps, **merge -53.2 ps** (rederive -38.2); slice +41.8 ps | release-1.2a |
| Slice global route without overflow | 0 at the flow's adjustment | 0, and 0 route violations; with M6 whole the global route takes 13 s instead of 5 min 45 s | release-1.2a, m6-supply |
| Slew on the crossings at the route stage's own extraction | <= 288 ps (90% of 320) | release-1.2a: 0 pins over the judge's limit at the route stage's extraction (its repeaters against 288 ps not read); release-1.1d: no crossing repeater over 288 ps (12 pins over, worst 312.6 ps, all read-word logic beside the plane store; none over 320); release-1.1b: 23 pins over, worst 539.6 ps | release-1.2a, release-1.1d, m6-supply, release-1.1b |
| Bus segments and port budgets (flat timing, four placements), with 30 ps of setup and 8 ps of hold margin | every segment and budget line | every segment meets and every budget line holds; **one line keeps 29.0 ps of setup margin** (the merge's `drain_ready` at SS), the rest keep the margins (the lane's scan inputs at `u_lane2` 16 ps of hold) | release-1.2a |
| Throughput, runs of four, no misses | >= 111.11 per 1,000 cycles (16 per 144) | 125.00 (bench workload); 115.94 at 40 visibilities a subtile, the smallest that meets it (107.95 at 36) | sign-off bench (release-1.2a), `tb/run_subtiles.sh` at 6ba7a74 |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the final gate netlists | own tests (release-1.2a) |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the final gate netlists | own tests (release-1.2a) |
| No control output unknown after reset | none | none on RTL; none in 300 cycles on the final gate netlists | own tests (release-1.2a) |
| SLVT share | <= 35% of cells | lane 7.7%, merge 9.5%, top 7.5%, whole slice 8.0% with the lane counted four times | release-1.2a |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 60.1% and 56.7% final (sign-off) | release-1.2a |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.50%, merge 0.33%, fed at the stack sites; slice 2.34% at the assumed bump map | release-1.2a |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100 (one survivor, see Open), slice 100 / 100 | release-1.2a |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | release-1.2a |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone; at the slice all 29 chains from its ports | release-1.2a |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | grd_lane **SIGNOFF PASS** (28 passed); grd_merge **SIGNOFF PASS** (28 passed); grd_slice **SIGNOFF PASS** (29 passed; DRC 0 judged markers on 202 sampled windows; LVS by tracing, since the kit has no deck) | release-1.2a |

Cells against the requirements' estimates, without fill and taps (release-1.2a's final layouts):

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,637 |
| merge | 19,000 | 21,594 | 28,948 |
| top's own | 11,000 | 7,841 | 15,535 |
| slice | 122,000 | 103,739 | 143,031 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. `.ci/run` in a fresh clone of `efc9ca4` with an empty `HOME` gave "ci: 15 passed, 0 failed" in 1,266 s at 4
threads, beside the release-1.2a build on the same machine, a little over the aim of 20 minutes.

## Status

Figures are from the runs that the table names, most from release-1.2a (`efc9ca4`). The README's commit adds to
that commit records and documents only.

Closed in this work:

- APB accesses cut by `rst_n`: the register file ignores a request held across its reset until it drops, and
  `rst_n` reaches the bridge's state through a synchronizer. The interface page's Resets section gives the cut,
  wait and release rules in `pclk` edges and the minimum `rst_n` of 3 `pclk` cycles, and the sign-off crossing
  entries give the new structure. The bench's `reset_min` run cuts 198 CTRL, PADDR and refused PDATA writes at
  0.303 ns steps through the first two `pclk` cycles of the access phase and reads CTRL, PADDR and plane 0 tap 0
  back; it fails on the old RTL and passes on the new. The mend went through a new run of the flow, so no ECO
  script or metal patch was made for it.
- The throughput target of 16 per 144 cycles (111.11 per 1,000), met at 125.00.
- The interface page's corrections: lane choice order, pieces of seven, TILECNT, the access phase bound, the
  `vis_ready` release, drain beats during `rst_n`, input order, stopping `pclk`, and VISCNT.
- Sign-off at all three levels from one clean build of the mended design (release-1.2a), with every own check but
  the flat margins; the lane's scan inputs at `u_lane2` now keep their hold margin.

Open:

- Release 1.2 as a whole: the flat-timing margin check fails on one line, the merge's `drain_ready` input at SS with
  29.0 ps of setup margin against 30 (0.416 ns outside against a budget of 0.445 ns). It kept exactly 30.0 ps in
  release-1.1e and moved with the slice's new placement; the cause was not traced and no repair targets it. It
  stands in `signoff/pending`, and main is not signed off.
- The bench does not check the interface page's bound of six `pclk` cycles on an APB access phase, and its reset
  model allows either outcome for accesses that meet `rst_n` within a `pclk` edge of the bounds (52 of 181 in the
  sweep), which are judged only on where a write landed.
- The lane's first ECO round needs the route stage's guides: with a new global route it lost 107 ps of setup
  (eco-rounds-c). The cause is not found; the first round therefore does not route globally anew.
- The merge's placement timing, -53.2 ps against -45 ps (5% of the period): its `drain_ready` budget of 445 ps by
  the rule leaves 437 ps for the fanout to 514 drain registers, which gets its timing repair only after the clock
  tree (+4.3 ps at sign-off). It stands in `signoff/pending`.
- A surviving mutant of the merge (29 of 30 caught, above the 85% limit, in every recorded run): the reset taken
  off the merge's `arriving` flag (a read issued in the last cycle). Read from the RTL, not proven: the first reset
  cycle clears the buffers' `complete` flags, so no read issues after it and `arriving` is 0 from the second reset
  cycle on; only a reset shorter than two `clk` cycles would show the change, and the interface page sets the
  minimum at three `pclk` cycles. No test within the specification was found that can catch it (rederive record).
- Slice IR at 2.34% against 2.4% leaves 0.06 points; the grid was not changed in this work.
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The gate
  latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The flow's shift-mode SDCs hold `scan_en` at 1 on the port, which turns off every clock gate's rising arc in
  OpenSTA, so the flow leaves gated registers untimed in shift (sign-off times them).
- The bench's buffer-round check pins the design's cycle timing from the plan's round, and accepts 251 cycles only
  for a piece in `u_lane3`, which the bench cannot tell apart from the other lanes.

Closed earlier: release 1.1's sign-off at all three levels (release-1.1e), the slice's `macros` check and ECO
rounds, the M6 supply over the lanes, the specification and review table, the reference model, the RTL, the testbench, sign-off's function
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
