Whole rebuild from an empty build folder
========================================

Run: ``make -j3 THREADS=4 signoff`` at ``4b7756b``, on a new machine whose build folder was empty, so that every
stage of every level was built again from committed files. Figures from ``build/LEVEL/reports/*.summary`` and
``*.time``, and from the sign-off command's ``build/signoff/LEVEL/report.json``.

What changed against the slice-route and signoff-first runs:

- Its first start stopped at once: the scan shift, SLVT share, flat timing and gate-level targets named no
  prerequisites, so from an empty build folder they ran before any final database existed. Each now depends on the
  files that it reads (``4b7756b``), and the second start built the levels first.
- The slice floorplan, grid and repair of ``eaf899e``: the visibility pins on the north edge above the dispatcher,
  the core's M5 straps clear of the east-edge drain pins, M8 straps of 1.9 um and a dense M9 mesh, core stacks two
  cuts square, a bump map with both rails in three rows, and electrical repair after the clock tree with repeaters at
  most 90 um apart.
- The merge's ``tile_free`` and ``tile_drained`` returns land in registers fixed in the top row over the channel
  between ``u_lane1`` and ``u_lane2``, outside the dispatcher's fence (``9425872``).
- The shift mode holds both resets inactive by case analysis, as the scan shift simulation does.
- Flat timing reads the slice's parasitics first (flat-timing record).

Once both partitions had their views (19:55), the make run was stopped and its remaining targets were started as two
runs side by side, to give the slice's long route more threads: ``make -j2 THREADS=4 signoff-lane signoff-merge`` and
``make THREADS=8 build/grd_slice/final.gds build/grd_slice/final.png``, then the slice's sign-off and the own checks
as ``make signoff`` would run them. Thread counts are not part of any stage's hash.

Partitions
----------

Both partitions came out as in the lane-rerun and merge-route records, to the tenth of a picosecond at every stage that
those records list, and their sign-off runs gave the figures of the signoff-first record again.

============================  ===========================  ===========================
Stage (WNS / TNS / hold)      ``grd_lane``                 ``grd_merge``
============================  ===========================  ===========================
placement, ideal clocks       +110.0 / 0 / +40.1 ps        -45.1 / -313.2 / +38.1 ps
clock tree, repaired          +82.6 / 0 / +4.8 ps          +0.1 / 0 / +0.4 ps
global route, after repair    +35.6 / 0 / +10.0 ps         +15.1 / 0 / +9.6 ps
detailed route, extracted     -18.7 / -41.5 / +3.6 ps      -18.8 / -68.4 / +1.7 ps
ECO, then final, extracted    +36.2 / 0 / +8.1 ps          +16.7 / 0 / +8.6 ps
route stage time              62.4 min                     68.7 min
ECO stage time                53.7 min                     56.0 min
sign-off verdict              SIGNOFF OPEN (clocks)        SIGNOFF PASS
============================  ===========================  ===========================

The route and ECO stages took 1.7 to 2.1 times as long as in the earlier records, on this machine and with three
runs side by side. The lane's only open check is the clock-pin slew of 97.4 ps at TT on two pins, as before. The
merge's placement slack of -45.1 ps is within 5% of the period (45.5 ps), and 0.1 ps past the rounded bar of -45 ps.

Own checks on the partitions: ``make scan-shift-lane scan-shift-merge`` passed, 5 chains of the lane and 6 of the
merge with every bit checked.

Landing checks
--------------

``.ci/run`` ran in a fresh clone of ``4b7756b`` with an empty ``HOME`` and its own build folder, at 3 threads:
``ci: 10 passed, 0 failed``, with the function groups (bench, mutants, coverage) at all three levels, the lane
through global placement, early sign-off at every level, the floorplan check and the own simulations.

Slice
-----

============================  =========  ==========  =========  ======================  ==========
Stage                         WNS (ps)   TNS (ps)    Hold (ps)  Overflow, violations    Time
============================  =========  ==========  =========  ======================  ==========
placement                     +16.8      0           +28.8      n/a                     16 min with the floorplan
clock tree, repaired          -1.3       -1.3        +7.7       n/a                     4.8 min
global route, before repair   -127.6     -1,018.0    +3.2       12,418 at 10%
global route, after repair    -101.2     -355.9      +10.2
detailed route, then final    -101.5     -542.6      -7.1       0 router violations     88.4 min
============================  =========  ==========  =========  ======================  ==========

Placement is timed with the partitions' final views and ideal clocks, and its worst path is the slice's whole
worst: +16.8 ps, against -98.8 ps in the slice-route record. The visibility pins moved to the north edge above the
dispatcher, and the merge's returns now end in the registers over the channel, so placement is within 5% of the
period at every level (the merge at -45.1 ps, above). The clock tree brings every part's registers within 12 ps of the target::

    cts: registers at 311.9 ps, target 398.8 ps
    cts: u_lane2 fed through 8 delay buffers, its registers at 390.8 ps
    cts: u_lane0 fed through 1 delay buffers, its registers at 387.1 ps
    cts: u_merge fed through 0 delay buffers, its registers at 398.8 ps
    cts: mean register clock arrival 388.7 ps, 870 registers within 10 ps

Global route kept 12,418 overflows at a layer adjustment of 10%, 11,603 of them on M6 (16,322 in the slice-route
record), and the stage went on past it as the slice's first pass is set to. Detailed routing cleared every marker:
0 violations after its last pass, where the slice-route run ended at 119 among the drain pins. The route stage took
88.4 minutes, 68 of them in global route and its repair. The slice's ECO stage is still skipped
(``ECO_SKIP_grd_slice``), so the final layout is the routed one: 12,655 cells of the top's own without fill and taps.

The worst setup path runs from ``u_lane0``'s flush output across the three other lanes into the merge
(``build/grd_slice/reports/final_setup.rpt``)::

     1    3.4   24.1  540.0  719.0 v u_lane0/flush_data[219] (grd_lane)
     1   54.1   29.4   93.4  871.8 v wire3291/Y (BUFx6f_ASAP7_75t_SL)
     1    3.3   37.9  260.3 1132.0 v wire5459/Y (BUFx6f_ASAP7_75t_SL)
     1    4.4   21.2  100.1 1257.5 v wire4294/Y (BUFx6f_ASAP7_75t_SL)
                21.5    1.4 1258.9 v u_merge/flush0_data[219] (grd_merge)
                            -101.5   slack (VIOLATED)

One repeater segment takes 260 ps, the wire of a detour through the congested M6 over the lanes; the partition's own
clock-to-output is 540 ps of the cycle. The next worst are the same bus (-68.9 ps) and a plane-store SRAM's read
into the APB response register (-41.4 ps). The hold miss (-7.1 ps at FF) is the scan path from
``u_input_stage.entry1[12]`` into ``tile_drained``, one of the registers over the channel.

Slice sign-off
--------------

Run: ``signoff run signoff/grd_slice.toml -j 8 --record --out build/signoff/grd_slice`` on that layout, in both modes
at the slow, typical and fast corners, with the pending list of the signoff-first record. No verdict: the run was still in its DRC check (104 of 202 windows done, 22:58) when this record was written, so
the slice has no whole-run verdict on this layout yet.

Passed: lock, design, size, structure, equiv, bench, crossings, coverage, mutants (100 / 100%), placement,
parasitics, corners, power, grid, gatesim, exceptions, constrained, sdc with both resets held in the shift mode,
rtl and macros. What failed or stayed open:

===========  ====================================================================================================
Check        Figure and cause
===========  ====================================================================================================
slack        setup -101.5 ps at SS in func (23 endpoints), the flush bus above; hold -7.1 ps at FF in func and shift
             on the scan path into ``tile_drained``; the shift-mode reset rows of signoff-first now match nothing
electrical   262 pins over the 320 ps slew limit at SS, worst 655 ps, on the repeater chains of the long crossings
clocks       124.7 ps slew at TT on 2 of 976 clock pins and 94.8 ps port skew at SS against 45.5 ps: the registers
             over the channel, which the tree reaches on one long leaf wire
routing      0 router violations: the signoff-first row now matches nothing
ir           3.76% on VDD at ``u_merge`` and 2.46% on VSS at the plane store, against 2.4% (7.74% and 4.48% before)
lvs          clean: the signoff-first row of the short at the drain pins now matches nothing
drc          not finished; its pending row keeps the signoff-first figure, which this layout has not been judged against
===========  ====================================================================================================

The rows of ``signoff/pending`` were then written for these figures: the rows that match nothing were removed, and
rows were added for the hold miss and the port skew. No run has judged the new rows yet, and ``runs/signoff.csv``
keeps the slice's figures of the signoff-first record, since ``--record`` writes only at the end of a run.

The ECO is the next step for the slice. A trial of ``flow/eco.tcl`` on this routed database, outside the build
folder and with ``ECO_SKIP_grd_slice`` empty, gave -34.3 ps at SS and +10.0 ps of hold after its repair, with the changed nets estimated
(``eco_setup.rpt`` of that trial). Its detailed route of every signal net had not finished when this record was
written, so the trial gives no routed figure.

Own checks
----------

``make -j3 THREADS=2 own-tests-gates own-checks`` on the final layouts, beside the sign-off run:

- Scan shift: all 29 chains from the slice's ports (the partitions' 26 and the top's 3), and the partitions' 5 and 6
  alone, every bit checked (SCAN_SHIFT PASS).
- SLVT share: lane 8.0%, merge 9.4%, the top's own 9.5% (1,202 of 12,646 cells), 8.5% of the whole slice with the
  lane counted four times (SLVT_SHARE PASS).
- Four-state reset simulation on the final gate netlists: GATES RESET_X PASS.
- Latency on the final gate netlists: it reached its 1,800 s time-out with the sign-off run and the ECO trial beside
  it, and so failed (GATES LATENCY FAIL). A second run, ``make own-tests-gates`` with the DRC and the ECO trial
  beside it, reached the same time-out (22:28 to 22:58), so load alone may not be the cause; it prints nothing after
  its power-up line. The figures of the earlier layouts (3 and 1 cycles) stand for those layouts only.
- Flat timing: FLAT_TIMING FAIL in all four sessions. At SS in func the flush bus of ``u_lane0`` misses setup by
  120.1 ps (sign-off through the views gives -101.5 ps on the same path), ``tile_close`` by 82.5 ps, the fill bus into
  ``u_lane3`` by 50.6 ps and the flush bus of ``u_lane1`` by 30.1 ps. Every segment meets hold at FF, worst the returns
  of ``u_lane0`` at +4.7 ps (-26.9 ps in the flat-timing record, whose figures were optimistic). The partitions' port
  budgets are exceeded on most ports, by up to 0.65 ns on the merge's flush inputs. In the shift mode the lanes' scan
  segments give no timed path, and the cause is not yet found.
