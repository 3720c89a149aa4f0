Release 1.0
===========

Run: ``git clone`` of main at ``da4a0c6`` into a new folder with an empty build folder, then, once,
``make -j3 THREADS=4 signoff``, from 12:55 to 17:29 on 2026-12-26 (16,439 s, 4 h 34 min, with the slice layouts of the stack-pitch record running beside it). The Makefile pins each level's layout
to the thread count of the recorded layouts (partitions 4, slice 8, ``6eff5c0``); ``THREADS=4`` sets the tests,
the own checks and the sign-off command (``-j 4 --record``). Two earlier starts of the same command, at ``6eff5c0``
and ``b7d3c29``, were stopped within 25 minutes to take in the latency check's fixes (``2df0460``, ``da4a0c6``) and
the slice's hold margin, so that the release carries them. Figures from the clone's ``build/LEVEL/reports``, its
sign-off reports and the make log. A second run of the slice at the same commit content and thread count
(stack-pitch record) gave the same placement and clock tree, but its route stage ended with 8 violations where this
one had 5 (hold +10.1 against +11.5 ps after global route), so the slice's route at 8 threads does not repeat
exactly.

What the release carries beyond the strip-rebuild run: grid stacks at a 78 nm cut pitch, two cuts high
(``6eff5c0``), BUFx12f repeaters on nets over 60 um and a 30% slew margin at the slice's clock-tree stage, a 20 ps
hold margin there (``b7d3c29``), and the latency check's counting of rows around reset (``2df0460``, ``da4a0c6``).

Verdicts
--------

=========================  ==========================================================================================
Level or check             Result
=========================  ==========================================================================================
grd_lane                   **SIGNOFF PASS** (27 passed): setup +24.8 ps, hold +6.6 ps, clock-pin slew 38.0 ps, port
                           skew 15.7 ps, IR 0.49%, DRC 0 judged markers, mutants 100 / 100
grd_merge                  **SIGNOFF PASS** (27 passed): setup +25.6 ps, hold +3.0 ps, clock-pin slew 38.9 ps, IR
                           0.32%, DRC 0, mutants 96.7 / 100
grd_slice                  **SIGNOFF FAIL** (24 passed; failed: ir, drc; open: routing, electrical): setup +39.6 ps, hold +12.8
                           ps, clock-pin slew 55.7 ps, port skew 18.9 ps, IR 2.57% on VDD (fails), mutants 100 / 100,
                           coverage 100% / 99.4%
own RTL tests              run_own: PASS (latency, lane rules, four-state reset)
scan shift                 SCAN_SHIFT PASS: lane 5, merge 6 and slice 29 chains on the final databases
SLVT share                 SLVT_SHARE PASS: slice 8.0% (1,262 of 15,719 top cells; limit 35%)
gate-level latency         GATES PASS: latency 3 of 4 cycles and 3 of 3 over 312 rows (LATENCY PASS, 1,096 s), four-state
                           reset RESET_X PASS
flat timing                FLAT_TIMING FAIL on budget lines only (25, 14, 18 and 13 at SS func, SS shift, FF func, FF shift);
                           every segment meets setup (worst +90.2 ps) and hold (worst +0.3 ps)
=========================  ==========================================================================================

Slice layout
------------

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +47.1 / 0 / +28.8
clock tree                             +9.5 / 0 / +18.1
global route, after repair             +15.7 / 0 / +11.5 (no overflow at 0.0)
detailed route violations              5
ECO, extracted before repair           +31.2 / 0 / +13.1
final                                  +31.1 / 0 / +13.1
=====================================  =================================

The partitions are those of the strip-rebuild run, figure for figure (final +24.8 / +6.6 ps and +25.6 / +3.0 ps,
23,999 and 28,503 cells). The slice's timed stages took 462 s (clock tree), 2,361 s (route), 4,185 s (ECO) and 66 s
(finish); the ECO's router spent most of its time on the markers at the merge's west side. Top cells
without fill and taps: 15,728.

Slice sign-off
--------------

``signoff run signoff/grd_slice.toml -j 4 --record --out build/signoff/grd_slice``, within the make run, with the
pending rows of ``da4a0c6``. Verdict::

    SIGNOFF FAIL grd_slice (not signed off): 24 passed; failed: ir, drc; open: routing, electrical; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

The checks that did not pass::

    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 2 pins over; worst wire4042/A 0.3488 ns (at most 0.32), wire4501/A 0.3272 ns
            fail slew/func/TT: 1 pins over; worst wire4042/A 0.3263 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.5676 % (at most 2.4), 18 mV at u_lane3 (529.572, 64.8)
    OPEN  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M2: 1 ... g_station[1].u_join.first_half[23] and inst:u_merge at 565.482 82.539 um
            fail rules/Metal_Spacing/M4: 1 ... g_station[0].u_join.half_data[119] and inst:u_merge at 565.457 79.356 um
    FAIL  drc          3 of 4 items passed, 4267 s
            fail pending/*: nothing fails under the pending row grd_slice:drc:*: remove the row

(the shift-mode slew lines repeat the func ones). DRC's deck found no judged marker on its 202 windows: the V6
spacing markers are gone. The check failed because the release commit still carried their pending row, which was
kept because the fix had not been checked when the run started; the row is removed at ``76b8743``. IR fails
because each stack, one cut wide at the wider pitch, had half its V5 and V6 cuts (stack-pitch record); main now
builds the stacks three cuts high (``b97695c``), which is not part of this release and has no sign-off figure yet.
The slew pins and routing markers are those of the pending rows, with their causes there and in the stack-pitch
record. Power 222.5 mW (typical-only SRAM views, an estimate).

Comparison with the README
--------------------------

The README's figures were those of the strip-rebuild run. The partitions' figures agree with this run's to the
digit (setup, hold, IR, cells, utilization, scan chains); the lane's mutants are 100 / 100 by its sign-off now,
where the README gave 96.7 by the strip-rebuild sign-off. The slice's figures differ, since the release carries a
new grid, repeaters and margins, and the README now gives this run's: setup +39.6 ps (was +44.7), hold +12.8 ps
(+7.2), IR 2.57% on VDD (2.32%), 2 slew pins (7), 2 routing markers (2), 15,728 top cells (14,359), SLVT 8.2% of
the slice (8.3%). The gate-level latency run now passes, and the flat timing's segments all meet hold.
