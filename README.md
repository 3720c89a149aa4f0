# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Sorted visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all. The flush buses of the three western lanes cross the lanes east of them in two
halves, through a split and a join station in the channels.

![The slice with its M6 (blue) and M7 (pink) wires over the four lanes and in the channels](runs/slice_routing_release.png)

## Targets and results

**Release 1.0 is commit `da4a0c6`.** One whole `make -j3 THREADS=4 signoff` from a clean checkout with an empty
build folder (release-1.0 record) gave **SIGNOFF PASS for `grd_lane` and `grd_merge`**, and **the slice `grd_slice`
is not signed off**: its whole sign-off run gave SIGNOFF FAIL on IR drop (2.57% on `VDD` against 2.4%) and on a
pending row left standing for the V6 markers that the release's grid no longer has, and stays open on 2 slew pins
and 2 routing markers.

**Main is ahead of the release** by the three-cut grid stacks (`b97695c`), port budgets taken from the built
segments, the merge's flush pins in one band a port, shift-mode hold budgets as in the functional mode and a 10%
slew margin in the lane's ECO (`b160a45`, `239722d`). Both partitions were rebuilt on that flow and signed off
again: **`grd_lane` and `grd_merge` give SIGNOFF PASS** (28 passed each, pin-bands record), built at `239722d`,
whose flow and sources are those of every later commit up to the one that carries this README. The slice has no finished layout on these partitions yet, so its figures below are still
the release run's. The Run column names the run of each figure; the records are in `runs/` (`runs/runs.rst` has
the table). Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +21.7 ps, merge +26.7 ps by sign-off; slice +39.6 ps by sign-off | pin-bands; slice release-1.0 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.9 ps, merge +8.6 ps by sign-off; slice +12.8 ps by sign-off | pin-bands; slice release-1.0 |
| Placement timing within 5% of the period | WNS >= -45 ps | lane -12.0 ps, merge -31.8 ps; slice +47.1 ps (ideal clocks) | pin-bands; slice release-1.0 |
| Slice global route without overflow | 0 at the flow's adjustment | 0 at no further adjustment, and 0 on the new partitions' first slice layout, whose route stage also ended without violations | release-1.0, pin-bands |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the release's gate netlists | own tests `latency_tb`, `run_gates.sh` |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the release's gate netlists | same |
| No control output unknown after reset | none | none on RTL; none on the release's gate netlists | own tests `reset_x_tb`, `run_gates.sh` |
| SLVT share | <= 35% of cells | lane 7.9%, merge 9.5%, top 8.0%, whole slice 8.2% with the lane counted four times (final layouts) | release-1.0 |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 60.0% and 56.5% final (sign-off) | pin-bands |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.50%, merge 0.32% by sign-off, fed at the stack sites; slice **2.57% on VDD at `u_lane3` (fails)** by sign-off at the assumed bump map; with main's three-cut stacks 2.33% on `VDD` at `u_lane3` and 2.04% on `VSS` (IR check alone, on a routed database without its ECO stage) | pin-bands; slice release-1.0, keepout |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100; slice 100 / 100 | pin-bands; slice release-1.0 |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | pin-bands; slice release-1.0 |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone, and at the slice all 29 chains from its ports, on the final databases | release-1.0 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | **grd_lane SIGNOFF PASS, grd_merge SIGNOFF PASS** (main, 28 passed each); grd_slice **SIGNOFF FAIL** in the release: IR 2.57% on `VDD`, and the DRC check failed only on the stale pending row of the V6 markers (the deck found none); open on 2 slew pins and 2 routing markers; 24 checks passed | pin-bands; slice release-1.0 |

Cells against the requirements' estimates, without fill and taps:

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 24,418 (main) |
| merge | 19,000 | 21,594 | 28,492 (main) |
| top's own | 11,000 | 7,866 | 15,728 (release) |
| slice | 122,000 | 103,764 | 140,227 (release) |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. CI took 1,327 s on the last landing, against an aim of 20 minutes. `.ci/run` in a fresh clone of `1e0e3de`
with an empty `HOME` gave "ci: 11 passed, 0 failed" in 1,588 s at 4 threads on this machine, while the slice's
route stage ran beside it at 8 threads; that is over the 20-minute aim, and it was not timed on an idle machine
(the eleventh step, the merge's far-bit budget entries, came in at `b160a45`).

## Status

The partitions' figures above come from their layouts built at `239722d` (pin-bands record), the slice's from
commit `da4a0c6` (release 1.0) unless a line names another run; the route-stage and flat-timing figures of the
slice on the new partitions come from the pin-bands record at `239722d`'s flow.

Closed since release 1.0:

- Port budgets: every partition port budget is now the worst figure of its port group in flat timing of the
  release-1.0 layouts, with about 30 ps of setup and 10 ps of hold margin, instead of an estimate of the segment
  that fell short of the built wires by up to 377 ps. The merge's flush ports 0 to 2 take two budgets each, the far
  half (cells 4 to 7, from the split station) 750, 670 and 540 ps with 80 ps of hold and the near half 330 ps, since
  with one budget the merge padded the far half with hold buffers that its setup budget has no room for. Flat timing
  of the release-1.0 layouts against the new budgets passes every line. Both partitions were rebuilt and give
  SIGNOFF PASS against them (pin-bands record; integration notes, Partition port budgets). On the new layouts four
  budget lines still miss (see Open).
- Routing markers at the merge's west side: the merge's pin placer had given each flush port two groups of pins, so
  three join stations' nets crossed at the side. Each port now keeps one band of the side, port 3 facing the
  lane's flush pins. The slice's route and ECO stages on these partitions ended with 0 violations (5 before), and
  sign-off's routing check on that final layout passed every rule item (pin-bands record, a run with
  `--only routing,electrical,slack,clocks`); the pending row is removed.
- The slice's first finished layout on the new partitions: setup +33.6 ps and hold +10.6 ps by sign-off's slack
  check, clock-pin slew 45.7 ps and port skew 18.5 ps by its clock check (same partial run).
- The lane's slew: its first layout on the new budgets had three pins 2 to 4 ps over 320 ps on one `BUFx2` net,
  which the ECO repair saw below the limit; the lane's ECO now keeps a 10% slew and capacitance margin.

Open:

- Port budgets on the new layouts: flat timing of the rebuilt partitions with the slice at its route stage (before
  its ECO stage) meets every segment (setup worst +127.3 ps, hold worst +10.9 ps), but four budget lines do not
  hold: the lane's `flush_grant` at `u_lane0` (0.509 ns outside against 0.46), its `vin_*` at `u_lane3` (0.572
  against 0.57), its `vin_credit` hold at `u_lane0` (-0.032 against -0.025) and the merge's `scan_in` hold (-0.007
  against 0) (pin-bands record, flat-timing pending row). Of the grant's 509 ps, 110 ps are clock skew between
  the merge's grant register (clock at 404 ps) and `u_lane0`'s (294.5 ps), and its wire takes about 1 ps/um against
  the plan's 0.6. Flat timing of a finished slice layout has not been run.
- Slice sign-off: no whole sign-off run of a slice layout of main's flow. The last one is the release's (SIGNOFF
  FAIL on IR, with open routing and electrical rows). The pin-bands layout has had routing, electrical, slack and
  clocks only; its IR, DRC, LVS and the rest have not been run.
- Slice IR drop: main's three-cut stacks give 2.33% on `VDD` at `u_lane3` by sign-off's IR check on a routed
  database without its ECO stage (keepout record), within the 2.4% limit by 0.07 points; the release layout drops
  2.57%.
- Slice electrical: 2 pins over the 320 ps slew limit at SS in the pin-bands layout (worst 342.0 ps; release 348.8
  ps), on crossings that the global router takes round vertically where the M6 rows over the lanes are full (pending row). A 20% slew margin
  in the slice's ECO repair stopped that stage in detailed placement (DPL-0036, keepout record).
- The slice's route at 8 threads does not repeat exactly: two runs on the same inputs ended their route stage with
  8 and 5 violations, from the same placement and clock tree.
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The value is
  0 in silicon. The gate latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The flow's shift-mode SDCs hold `scan_en` at 1 on the port, which turns off every clock gate's rising arc in
  OpenSTA, so the flow leaves gated registers untimed in shift (sign-off times them).
- The bench's buffer-round check pins the design's cycle timing from the plan's round, and accepts 251 cycles only
  for a piece in `u_lane3`, which the bench cannot tell apart from the other lanes.

Closed earlier: the specification and review table, the reference model, the RTL, the testbench, sign-off's function
checks at every level, the own RTL tests, the lane's clock-pin slew, the slice's clock-pin slew and port skew, the
slice's setup and hold by sign-off, the slice's global route without overflow, the V6 spacing markers of the grid
stacks, the gate-level latency run, scan shift through every chain, the SLVT share, the generated bus-segment and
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
