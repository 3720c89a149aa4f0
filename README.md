# Tislit-GRD

Tislit-GRD is the visibility gridder slice of a radio-telescope imaging ASIC. Sorted visibilities arrive on a
64-bit valid/ready link at the west edge, four gridding lanes spread each one over an 8 x 8 footprint of a 32 x 32
subtile with a w-plane kernel, and a merge partition adds the lanes' subgrids into a double-buffered grid and drains
each finished subtile east to the FFT at 512 bits per cycle. The slice is built in ASAP7 for 1.1 GHz as three levels:
the lane partition `grd_lane`, hardened once and placed four times, the merge partition `grd_merge`, and the slice
top `grd_slice`, with 28 SRAMs in all.

![Routed lane partition, final layout](runs/lane_final.png)

## Targets and results

Figures come from the clean-rebuild run at `4b7756b` (`make signoff` from an empty build folder; its record is in
`runs/clean-rebuild.rst`), and from the earlier runs named beside them (records in `runs/`, sign-off figures in
`runs/signoff.csv`). The lane and the merge came out of that rebuild identical to their earlier runs. Power and IR
rest on the SRAMs' Liberty figures and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.909 ns, 27 ps uncertainty, 5% OCV | slack >= 0 | lane +36.2 ps, merge +16.7 ps, slice -101.5 ps (23 endpoints: `u_lane0`'s flush bus into the merge, and a plane-store read into the APB response), all by sign-off | clean-rebuild |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.1 ps, merge +8.6 ps, slice -7.1 ps (one scan path into a register over the channel) by sign-off | clean-rebuild |
| Placement timing within 5% of the period | WNS >= -45 ps | lane +110.0, merge -45.1 (within 5% of 909 ps, 0.1 ps past the rounded bar), slice +16.8 ps (ideal clocks, final views) | clean-rebuild |
| Throughput, runs of four, no misses | >= 110.9 per 1,000 cycles | 125.0 | function-checks (bench workload) |
| Visibility port to `u_lane3` input register | <= 4 cycles | 3 on RTL and on the gate netlists of the signoff-first layouts; the gate run on the clean-rebuild netlists timed out | own tests `latency_tb`, `run_gates.sh` |
| `u_lane0` flush output to merge input | <= 3 cycles | 1 on RTL and on the gate netlists of the signoff-first layouts; same time-out | same |
| No control output unknown after reset | none | none, on RTL and on the clean-rebuild gate netlists | own tests `reset_x_tb`, `run_gates.sh` |
| SLVT share | <= 35% of cells | lane 8.0%, merge 9.4%, top 9.5%, whole slice 8.5% (final layouts) | `make slvt-share`, clean-rebuild |
| Starting utilization | lane 54%, merge 52% | 54.0%, 52.0% at the floorplan; 59.3% and 56.6% final | placement, clean-rebuild |
| Static IR drop | 0.6% per partition, 2.4% slice | lane 0.52%, merge 0.32% fed at the stack sites; slice 3.76% (VDD) and 2.46% (VSS) at the assumed bump map | clean-rebuild, slice by sign-off's ir check |
| Mutants caught (all / control) | 85% / 70% | lane 96.7 / 95, merge 96.7 / 100, slice 100 / 100 | function-checks, clean-rebuild |
| Coverage of lines and branches | 90% | 100% / 100% in the lane and merge, slice 100% / 99.4% | function-checks |
| Scan shift through every chain | all chains | lane 5 and merge 6 alone, and at the slice all 29 chains from its ports (the partitions' 26 and its own 3), on the final databases | `make scan-shift`, clean-rebuild |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | merge SIGNOFF PASS; lane SIGNOFF OPEN (clock-pin slew); slice: no verdict on the clean-rebuild layout yet (its whole run was still in DRC; every other check ran, and each miss is in `signoff/pending`); SIGNOFF FAIL on the earlier layout | clean-rebuild, signoff-first |

## Status

The design is not signed off. All three levels are routed and have GDS, and the partitions have LEF and Liberty
for three corners, each written in a session of its own. `make signoff` was started from an empty build folder at
`4b7756b` and rebuilt every level to GDS; once the partitions had their views, its remaining targets ran as two make
runs side by side, then the slice's sign-off and the own checks (clean-rebuild record). The merge
gives SIGNOFF PASS and the lane SIGNOFF OPEN with one listed miss. The slice's whole run finished every check but
DRC, which was still running when these figures were taken, so the slice has no verdict on this layout; its misses
stand in `signoff/pending`, written from that run's figures and not yet judged by a run. The RTL is frozen at `0d0e136`
(rtl-freeze record).

Closed: the specification and review table, the reference model, the full RTL of all three levels, the
self-checking testbench (eight runs), sign-off's function checks at every level (bench, mutants, coverage), the own
latency and four-state reset tests on RTL, the four-state reset test on the final gate netlists, scan stitching with the shift simulation
through every chain on the final databases (29 from the slice's ports), the SLVT share, constraints for both modes at every level, the
floorplans, power grids, clock trees, routing, GDS and views of the lane and the merge, `make handoff` for the
hand-off views, and the rebuild of every level to GDS from an empty build folder. Since the signoff-first record, the slice's router
violations and its LVS short at the drain pins are gone (0 router violations), and so are its shift-mode reset
misses (both resets held by case analysis).

Open:

- Lane: clock-pin slew of 97.4 ps on two pins of one leaf, whose wire the detailed router took round.
- Slice, from the clean-rebuild layout, whose ECO stage is still skipped: setup -101.5 ps at SS (the flush bus of
  `u_lane0` across the three other lanes into the merge, with a 260 ps repeater segment on a detour through the
  congested M6, and a plane-store read into the APB response); hold -7.1 ps at FF on one scan path; 262 pins over the
  slew limit on the long top-level wires; 124.7 ps clock-pin slew and 94.8 ps port skew at the registers over the
  channel between `u_lane1` and `u_lane2`; static IR drop of 3.76% (VDD) and 2.46% (VSS) against 2.4%; DRC not yet
  judged on this layout (17,125 markers on the earlier one). A trial of the ECO stage on this layout reached -34.3 ps
  after repair, before its routing, which had not finished.
- The latency simulation on the clean-rebuild gate netlists reached its 30-minute time-out in both of its runs, with
  other runs beside it; the cause is not found (listed as `gates-latency`).
- Flat timing across the hierarchy (`make flat-timing`, FLAT_TIMING FAIL in all four sessions): at SS in func the
  flush bus of `u_lane0` misses setup by 120.1 ps, the fill bus into `u_lane3` by 50.6 ps, the flush bus of
  `u_lane1` by 30.1 ps and the merge's `tile_close` by 82.5 ps, while every segment meets hold at FF, and the partitions' port budgets no longer match the built slice. In the shift mode the
  lanes' scan segments give no timed path, and the cause is not yet found.
- Weaknesses found and fixed: the flat-timing script read the slice's parasitics last, so that every top-level wire
  into a partition pin lost them (OpenSTA issue 116) and its earlier figures were optimistic; the floorplan check's
  slice scan-pin patterns never matched; and `make signoff` from an empty build folder ran the own checks before
  any layout existed.
- In a four-state gate simulation, synthesis's folding of a synchronous reset under a mux on the flop's own output
  leaves a dispatcher use count unknown through reset, and `apb_pready` unknown at the first tap write. The value is
  0 in silicon. The gate latency test therefore starts its flops two-state; the fix belongs to synthesis.
- The locked limits state the planned cells at twice the requirements' estimates (listed as `limits-cells`).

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
