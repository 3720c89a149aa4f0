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
is not signed off**: its whole sign-off run gave SIGNOFF FAIL on IR drop (2.57% on `VDD` against 2.4%) and on a pending row left standing for the V6 markers that the release's grid no longer has, and stays open on 2 slew pins and 2 routing markers. The figures below come from that run unless a line names another; its records
and the others are in `runs/` (`runs/runs.rst` has the table). The README's figures were compared with the release
run's and corrected where they differed. Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +24.8 ps, merge +25.6 ps, slice +39.6 ps by sign-off | release-1.0 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +6.6 ps, merge +3.0 ps, slice +12.8 ps by sign-off | release-1.0 |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +8.0, merge -45.1 (within 5% of 909 ps, 0.1 ps past the rounded bar), slice +47.1 ps (ideal clocks) | release-1.0 |
| Slice global route without overflow | 0 at the flow's adjustment | 0 at no further adjustment | release-1.0 |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 (bench workload); 115.9 at 40 visibilities a subtile, the smallest that meets it (107.9 at 36) | sign-off bench, `tb/run_subtiles.sh` |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL; 3 on the release's gate netlists | own tests `latency_tb`, `run_gates.sh` |
| `u_lane0` flush output to merge input | <= 3 cycles | 3 on RTL; 3 over 312 rows on the release's gate netlists | same |
| No control output unknown after reset | none | none on RTL; none on the release's gate netlists | own tests `reset_x_tb`, `run_gates.sh` |
| SLVT share | <= 35% of cells | lane 7.9%, merge 9.5%, top 8.0%, whole slice 8.2% with the lane counted four times (final layouts) | release-1.0 |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 59.6% and 56.5% final (sign-off) | release-1.0 |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.49%, merge 0.32% by sign-off, fed at the stack sites; slice **2.57% on VDD at `u_lane3` (fails)** by sign-off at the assumed bump map; with main's three-cut stacks 2.33% on `VDD` at `u_lane3` and 2.04% on `VSS` (IR check alone, on a routed database without its ECO stage) | release-1.0, keepout |
| Mutants caught (all / control) | 85% / 70% | lane 100 / 100, merge 96.7 / 100, slice 100 / 100 | release-1.0 |
| Coverage of lines and branches | 90% | lane and merge 100% / 100%; slice 100% / 99.4% | release-1.0 |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone, and at the slice all 29 chains from its ports, on the final databases | release-1.0 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | **grd_lane SIGNOFF PASS, grd_merge SIGNOFF PASS**; grd_slice **SIGNOFF FAIL**: IR 2.57% on `VDD`, and the DRC check failed only on the stale pending row of the V6 markers (the deck found none); open on 2 slew pins and 2 routing markers; 24 checks passed | release-1.0 |

Cells against the requirements' estimates, without fill and taps:

| Level | Estimate | Synthesis | Final layout |
|---|---|---|---|
| lane, each | 23,000 | 18,576 | 23,999 |
| merge | 19,000 | 21,594 | 28,503 |
| top's own | 11,000 | 7,866 | 15,728 |
| slice | 122,000 | 103,764 | 140,227 |

The locked cell limits are twice these estimates on purpose, because synthesis settings alone move the count by
half. CI took 1,095 s on the last landing, against an aim of 20 minutes; `.ci/run` in a fresh clone with an empty
`HOME` gave "ci: 10 passed, 0 failed" in 1,089 s at 4 threads on this machine, at `1606075` (whose changes to the
slice's floorplan and ECO were taken out again; CI runs neither).

## Status

The figures above are as of commit `da4a0c6` (release 1.0) unless a line names another run. Main is ahead of it by
the slice's three-cut grid stacks (`b97695c`) and the records. Its slice has no whole sign-off run: the
three-cut layout's routed database, finished without its ECO stage in a scratch checkout, passed sign-off's layout
and timing groups except routing and electrical (keepout record; that database is no layout of the flow). Two
fixes tried after the release, a routing keep-out at the merge's west side and a slew margin in the slice's ECO,
did not work and were taken out again (`e0753fc`, `1562f34`), so main's flow is that of `b97695c`.

The partitions are signed off: `grd_lane` and `grd_merge` each gave SIGNOFF PASS in the release run, on layouts
that `make` rebuilt from the committed files, figure for figure the same as the strip-rebuild run's.

The slice is not signed off. In the release run its layout meets setup and hold in the flow's extracted timing
(+31.1 and +13.1 ps) and by sign-off (+39.6 ps and +12.8 ps), its global route has no overflow, every bus
segment meets setup and hold in flat timing across both levels (worst +90.2 and +0.3 ps), and scan shift, SLVT share,
four-state reset and both latencies on its gate netlists pass. Its sign-off gave SIGNOFF FAIL (24 passed; failed: ir, drc; open: routing, electrical). IR fails with 18.0 mV, 2.57% on `VDD` at `u_lane3`. DRC's deck found no judged marker on its 202 windows, and the check failed only because the pending row of the V6 markers still stood: the release commit kept it, since the fix had not been checked when the run started. Routing and electrical are open on their pending rows.

Closed since the strip-rebuild run:

- The V6 spacing markers (2,517 in the strip-rebuild layout): every stack from M5 to M8 had 2 x 2 cut arrays 34 nm
  apart, against 45 nm; with a 78 nm cut pitch the deck finds none (stack-pitch and release-1.0 records).
- The gate-level latency run: its two failing rows came from cycle 1, where the merge's `rst_n` read high before
  the reset had reached it and a station's random power-up valid stood at its input. The check now counts rows
  on each side once that side's reset has arrived, and fails when a sent row never arrives. On the release's gate
  netlists both bounds are met (3 of 4 and 3 of 3 cycles over 312 rows) and the run passes.
- Slew pins from 7 to 2, by BUFx12f repeaters on nets over 60 um and a 30% slew margin at the slice's clock-tree
  stage; hold in flat timing from -1.4 ps to +0.3 ps with a 20 ps hold margin there.
- Release 1.0: one whole `make signoff` from a clean checkout, recorded with its duration and every verdict.

Closed earlier: the specification and review table (rows R22 to R28 added for the strip, the fences and the budgets), the
reference model, the RTL, the testbench (now timing the buffer round of a lone piece, which killed the lane's last
surviving mutant), sign-off's function checks at every level, the own RTL tests, the port budgets derived again
from the built positions and both partitions closed and signed off against them, the lane's clock-pin slew (38.0 ps,
was 97.4), the slice's clock-pin slew and port skew (sign-off's clock checks pass), the slice's setup and hold
(sign-off's slack check passes), the slice's global route without overflow, scan shift through every chain, the
SLVT share, the generated bus-segment and port-budget tables, `make handoff` with the plan and budgets, and CI.

Open:

- Slice IR drop: with the stacks two cuts high at the wider pitch, each stack had half its V5 and V6 cuts, and the
  release layout drops 2.57% on `VDD` at `u_lane3` (limit 2.4%; `VSS` passes). Main builds the stacks three cuts
  high (`b97695c`); sign-off's IR check on the routed database of such a layout, finished without its ECO stage, gave
  16.3 mV (2.33%) on `VDD` at `u_lane3` and 2.04% on `VSS` at 222.5 mW, within the limit by 0.07 points (keepout
  record). It stays open until a whole sign-off run of a layout that main's flow builds gives it.
- Slice electrical: 2 pins over the 320 ps slew limit at SS (worst 348.8 ps), on crossings that the global router
  takes round vertically where the M6 rows over the lanes are full (pending row). A 20% slew margin in the slice's
  ECO repair stopped that stage in detailed placement, with one of its 141 new buffers left without a site
  (DPL-0036, keepout record). 251 nets of a layout of the same
  flow show that detour pattern; the cause is in the bus plan's M6 supply over the lanes, which these layouts use at
  63 to 68% on average but fill in the rows that crossings need.
- Slice routing: 2 spacing markers at `u_merge`'s west side in the release layout, 5 in the three-cut layout's
  route stage. Every marker since the stations went in lies between y = 71 and 83 um, on join-station nets, where
  the merge's pin order has three flush buses change over: the pin placer gave each bus two groups of pins along
  the side, so the nets of three stations cross within the last micrometres. A second detailed route of the nets
  and two keep-out strips beside the side (7 and 43 markers after the route stage) did not clear them (stack-pitch
  and keepout records). The fix is a merge pin order with each bus in one band, which means a new merge layout and
  sign-off and a new slice layout; it has not been made (pending row).
- Port budgets: flat timing shows budget lines exceeded (25 at SS func) although every segment meets setup and
  hold, since the derivation's terms fall short of the built segments, up to 0.707 ns outside on the merge's
  `flush0_` inputs against 0.33. These are listed misses (flat-timing row, tables in the plan and the integration
  notes).
- The slice's route at 8 threads does not repeat exactly: two runs on the same inputs ended their route stage with
  8 and 5 violations, from the same placement and clock tree.
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The value is
  0 in silicon. The gate latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The flow's shift-mode SDCs hold `scan_en` at 1 on the port, which turns off every clock gate's rising arc in
  OpenSTA, so the flow leaves gated registers untimed in shift (sign-off times them).
- The bench's buffer-round check pins the design's cycle timing from the plan's round, and accepts 251 cycles only
  for a piece in `u_lane3`, which the bench cannot tell apart from the other lanes.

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
