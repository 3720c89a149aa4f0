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

**Main is signed off at every level.** Both partitions were rebuilt against port budgets derived again from the
built segments, and the slice on them with a slew margin in its ECO repair, all at commit `cf904c4` (flow and
sources unchanged since), by `make` at the pinned thread counts (partitions 4, slice 8). Whole `signoff run --record`
runs of each level gave **SIGNOFF PASS for `grd_lane`, `grd_merge` and `grd_slice`** (rederive record), and the
project's own checks pass on the same final layouts: flat timing of every bus segment and every port budget in all
four lane placements, scan shift, latency and four-state reset on the final gate netlists, and the SLVT share.
Release 1.0 (`da4a0c6`) signed off the partitions only, and its slice gave SIGNOFF FAIL on IR drop.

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
half. `.ci/run` in a fresh clone of `bea4544` with an empty `HOME` gave "ci: 11 passed, 0 failed" in 1,312 s at 4
threads on this machine with nothing else running, against an aim of 20 minutes; it runs its steps one after
another (1,417 s on the last landing).

## Status

Figures are from commit `cf904c4`'s flow (rederive record) unless a line names another run; this README's commit
adds only records, documents and the list of open items to it.

Closed since release 1.0:

- Slice sign-off: the slice gives SIGNOFF PASS by a whole run on a layout built by `make` (rederive record). IR
  drop is 2.34% on `VDD` against 2.4% with main's three-cut stacks (release: 2.57%), DRC passes on the check's
  sampled windows, and LVS traces the GDS to the cells' pins (the kit has no LVS deck).
- Port budgets: each partition port budget is the worst figure of its port group in flat timing of built layouts,
  with about 30 ps of setup and 10 ps of hold margin. Five were derived again from the finished pin-bands layouts,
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
- The slice's route at 8 threads does not repeat exactly: two runs on the same inputs ended their route stage with
  8 and 5 violations, from the same placement and clock tree (earlier record); not measured again.
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The gate
  latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The flow's shift-mode SDCs hold `scan_en` at 1 on the port, which turns off every clock gate's rising arc in
  OpenSTA, so the flow leaves gated registers untimed in shift (sign-off times them).
- The bench's buffer-round check pins the design's cycle timing from the plan's round, and accepts 251 cycles only
  for a piece in `u_lane3`, which the bench cannot tell apart from the other lanes.
- CI takes about 22 minutes (1,312 s), over the 20-minute aim.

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
