Stack pitch
===========

Runs: the slice again from its floorplan, on the partitions of the strip-rebuild run (the partitions did not
change), first with the grid stacks of ``6eff5c0`` (two cuts high at a 78 nm pitch) and then with those of
``b97695c`` (three cuts high). Both at 8 threads, in the build folder of this machine, beside the release run.
Figures from ``build/grd_slice/reports/*.summary`` and from sign-off runs with their own output folders
(``--out``, without ``--record``).

What changed, and why
---------------------

The strip-rebuild layout failed sign-off's DRC on one rule only, 2,517 markers of V6.S.1-2-3 (45 nm between V6
cuts). Reading the routed database, every stack from the M5 straps to M8 had 2 x 2 arrays on V5 and V6 with the
cuts 34 nm apart::

    VDD via6_7_120_1900_2_2_66_66 M6-M7 at 120.342 88.74  cut 32x32 space 34 34 rc 2x2
    VDD VIA56_2_2_66_58 M5-M6 at 120.342 88.74  cut 24x32 space 34 34 rc 2x2

so the cause lay in every stack of the core and lane grids, not only the top region that sign-off named first.
``add_pdn_connect -cut_pitch {0.078 0.078}`` on both grids' M5 to M8 connections sets the cuts 46 nm apart; on a
0.12 um M5 strap pdngen then builds one column.

The same commit took on two slew causes and a hold margin, each from the strip-rebuild figures:

- Seven pins over the 320 ps slew limit. Reading the routed nets, the worst (``wire4538/A``, 344.8 ps) was a
  90 um crossing of ``u_lane1`` that the router took up a channel on M3 to the north strip, across on M6 and down
  again: 4.7 kOhm and 41.5 fF extracted, where the placement estimate gave 82 ps. Buffers driving nets over 60 um
  became BUFx12f at the clock-tree stage (440 in this layout), and that stage's repair keeps a 30% slew margin
  (the plane store's read nets were 247 ps estimated and 330 ps routed).
- Flat timing found hold on ``u_lane2``'s flush bus into its split station 1.4 ps short at FF, where the slice's
  own timing through the lane's view met it, so the clock-tree stage repairs hold to 20 ps instead of 10.

Two cuts high (``6eff5c0``, with the hold margin of ``b7d3c29``)
----------------------------------------------------------------

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +47.1 / 0 / +28.8
clock tree                             +9.5 / 0 / +18.1
global route, after repair             +15.7 / 0 / +10.1 (no overflow at 0.0)
detailed route violations              8
ECO, extracted before repair           +33.4 / 0 / +13.5
final                                  +33.8 / 0 / +12.0
=====================================  =================================

The route stage took 46 minutes and the ECO stage 65, most of it in the router's last passes on the markers below.
Top cells without fill and taps: 15,748 (14,359 in the strip-rebuild layout).

Sign-off (``signoff run signoff/grd_slice.toml -j 6 --out ...``, with the pending rows of ``b7d3c29``), 14:46 to
15:32::

    SIGNOFF FAIL grd_slice (not signed off): 25 passed; failed: ir, drc, record; open: routing, electrical

- **DRC**: no judged marker on the deck's 202 windows; the check failed only on the V6 row still standing in the
  pending list ("nothing fails under the pending row grd_slice:drc:*: remove the row").
- **Record**: the top's cell area, 2,285.2 um2, lies over 2% from the strip-rebuild figure in ``runs/signoff.csv``
  (2,112.9), from the larger repeaters and the added hold buffers; the run was made without ``--record``.

- **IR fails**: 18.0 mV, 2.57% on ``VDD`` at ``u_lane3`` (529.6, 64.8 um) against 2.4%; ``VSS`` passes. With one
  column, each stack had half its V5 and V6 cuts: about 14 ohm against 9. This led to the three-row stacks below. Map of the top's
  terminals: ``slice_ir_vdd_tworow.png``.
- **Electrical**: 3 slew pins over 320 ps (worst ``wire3337/A``, 449.1 ps at SS), on a net that a BUFx16f from
  the route stage's repair drives over 276 um of M7 and 87 um of M6: a crossing taken round vertically. 251 nets of
  the top have more than 100 um of vertical wire beside more than 60 um of horizontal wire, which is the crossings'
  detour pattern. The detours come from the M6 rows over the lanes, which are full where a crossing needs them,
  while the average M6 use over ``u_lane1`` is 63 to 68% in every 5 um band.
- **Routing**: 4 spacing markers at ``u_merge``'s west side (2 on M2, 2 on M4), on two join-station nets, left by
  the ECO stage's 64 passes (8 after the route stage). The merge has 1,846 M4 and 1,277 M6 pin shapes within
  0.2 um of its west side, over 130 um, so that about two M4 tracks in three end on a pin there.
- Setup, hold, clocks, LVS, grid, gatesim, bench, coverage, mutants and the function checks pass.

A repair of the routing markers was tried on this layout and is not in the flow: the wires of the nets that the
markers name were stripped and ``detailed_route`` run again with 64 passes on the rest of the layout in place. Its
first pass found 31 violations, and its passes came down to the same 4 markers and stayed there, so the run was
stopped after 9 passes. The markers' cause is the merge's pin density at that side, which only a new pin
arrangement of the merge can change.

Flat timing of this layout (``make flat-timing``), on the final netlists with extracted parasitics: every bus
segment meets setup at SS (worst +52.0 ps, ``tile_close`` into ``u_merge``; the flush of ``u_lane0`` +52.6 ps)
and hold at FF except the flush bus of ``u_lane1`` into its join station, -0.8 ps in both modes; 28, 14, 20 and 14
budget lines fail at SS func, SS shift, FF func and FF shift.

Three cuts high (``b97695c``)
-----------------------------

Three rows at the 78 nm pitch give each stack three cuts on V5, V6 and V7, about 9 ohm again, in a stack 0.19 um
high on M6 (0.11 um before). Its layout, built beside the release run: placement +31.2 / 0 / +28.8 ps, clock tree
+11.8 / 0 / +17.9 ps (440 buffers made BUFx12f), global route without overflow at 0.0 and +14.1 / 0 / +11.2 ps
after repair, 5 violations after the route stage. Its ECO stage had not ended when this record was written, so
this layout has no final figure and no sign-off, and the IR drop with three-cut stacks is not measured.

Later: that ECO stage was stopped before it ended and was not run again. Its routed database, finished
without the ECO stage, gave 2.33% on ``VDD`` at ``u_lane3`` in sign-off's IR check (keepout record).
