Keep-out at the merge's west side
=================================

Runs: the slice again from its floorplan, on the partitions of the release run (unchanged: their ECO stages ran
again for the new ``ECO_SLEW_MARGIN`` switch and gave the same databases byte for byte), all at 8 threads in the
build folder of this machine, with the three-cut grid stacks of ``b97695c``. Figures from
``build/grd_slice/reports/*.summary`` and ``route_drc.rpt``, and from one experiment on a copy of the release's
routed database.

The markers and where they sit
------------------------------

Every routing marker that the slice has ended with since the stations went in sat beside ``u_merge``'s west side
(x = 565.488 um), between y = 71 and 83 um, on nets from the join stations to the merge's flush pins:

=======================================  =========  ==========================================================
Layout                                   Markers    Where (router's own report)
=======================================  =========  ==========================================================
release 1.0, after its ECO stage         2          M4 at 61 nm and M2 at 13 nm from the side, y 79.3 and 82.5
three-cut stacks (``b97695c``), route    5          M4 at 61 nm, 2 x M2 at 13 nm, 2 x M6 at 69 nm, y 74 to 81
stage
=======================================  =========  ==========================================================

The merge's abstract obstructs M1 to M6 up to its sides, and its pins reach 84 nm into it. Each marker is a wire
end or via landing on the last tracks before that obstruction, closer than the layer's spacing or end-of-line
rule allows. The cells keep 1.08 um from the side (the block halo), so the markers are wiring only.

The merge's west side, counted from its abstract in 5 um bands, holds 43 M4 and 36 M6 pins in every band from
y = 25 to 105 um, and the four flush buses do not keep to bands of their own: ``flush1_`` has one group of pins at
y = 35 to 55 and another at 70 to 90, ``flush2_`` at 30 to 55 and 75 to 105, ``flush3_`` at 20 to 40 and 90 to
110, and ``flush0_`` lies between them at 50 to 79. The pin placer put each pin near the merge's own register for
it. In the band where the markers sit, the pins of three join stations change over (``flush0_`` ends, the second
groups of ``flush1_`` and ``flush2_`` begin), so that the nets of three stations cross each other within the last
micrometres before the side.

Experiment on the release's routed database (not in the flow)
-------------------------------------------------------------

A copy of the release's ``eco.odb`` was given obstructions on M2, M3 and M5 in a strip of 0.2 um west of the side,
the wires of the 618 nets with a flush pin between y = 60 and 100 um were destroyed, and ``detailed_route`` ran with
64 passes on the rest in place (4 threads). Its violations went 1,457, 414, 356 ... 93, then 20 by the 25th pass
and 8 from the 36th on, and the run was stopped in its 40th pass with 8. It started with other nets' wires inside
the new strip, so it says little about a route that sees the strip from the start, which the next two runs do.

Keep-out on M2, M3 and M5 (work tree between ``b188a3f`` and ``1606075``)
-------------------------------------------------------------------------

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +19.7 / 0 / +28.8
clock tree                             +2.9 / 0 / -0.4
global route, before repair            -38.1 / -1.571 ns / -2.2
global route, after repair             +16.1 / 0 / +10.1 (no overflow at 0.0)
detailed route violations              7
=====================================  =================================

The M2 and M4 markers were gone. All 7 were on M6, on two nets (``g_station[1].u_join.half_data[129]``,
``g_station[2].u_join.half_data[103]``), within 69 nm of the side at y = 71.7 to 81.8 um: landings of V6 cuts
from M7 wires that ran down the side over the merge's edge, where the merge obstructs nothing. The run was stopped
after its route stage, and M7 was added to the keep-out.

Keep-out on M2, M3, M5 and M7 (``1606075``)
--------------------------------------------

``1606075`` also gives the slice's ECO repair a 20% slew margin, since the ECO routes every signal net again after
its repair (release 1.0: two repeater inputs that the repair had left under 320 ps came out at 327 and 349 ps).

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +43.7 / 0 / +28.8
clock tree                             +13.0 / 0 / +17.7
global route, before repair            -15.1 / -0.030 ns / +12.6
global route, after repair             +14.7 / 0 / +11.0 (no overflow at 0.0)
detailed route violations              43
=====================================  =================================

The route stage's 20 passes came down more slowly than in the other layouts (263 after the 10th pass, against 9 with
the first keep-out, 13 with the three-cut stacks alone and 6 in release 1.0), and ended with 43 violations, none now within 0.2 um of the side: shorts, spacing and end-of-line markers
on M2 to M5 at x = 560.9 to 565.2 um and y = 73.1 to 80.5 um. The same band's crossing moved west with the strip.
This points at the cause that the table above shows, the order of the merge's pins, rather than at the side's
obstruction. The ECO's repair with the slew margin inserted 141 buffers on 134 nets, and its detailed route, which
routes every signal net again, stood at 10,816, 1,785, 1,303, 520 ... 149, 136 and 99 violations after its first 16
passes (the release's ECO: 3 after 10 passes). The run was stopped there, and the keep-out was taken out of the
floorplan again (``e0753fc``): neither strip is better than the layout without one, and both moved the crossing
rather than removing it.

Slew margin in the ECO on the three-cut-stack layout
----------------------------------------------------

The ECO stage with the 20% slew margin of ``1606075``, on the routed database of the three-cut-stack layout
(``b97695c``, no keep-out), inserted 141 buffers and then stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire7634
    [ERROR DPL-0036] Detailed placement failed.

With every other cell locked, one new buffer found no site within the legalizer's reach. The margin was taken out
again (``1562f34``), so main's ECO is the release's, and the two slew pins stay open. A margin needs the ECO's
legalizer to reach further, or the repair to keep its buffers in the channels, and a run to show it.

Sign-off of the three-cut layout's routed database
--------------------------------------------------

To measure main's grid without a finished layout, the three-cut layout's routed database (``b97695c``, route stage
ending with 5 violations) was finished without its ECO stage, with the flow's own switch
(``make ECO_SKIP_grd_slice=1 build/grd_slice/final.gds``) in a scratch checkout of ``e0753fc`` with its own build
folder: final +22.0 / 0 / +15.9 ps, 15,660 top cells without fill and taps. This database is no layout of the flow,
whose ECO stage repairs the slew pins below. Sign-off ran on it in three parts, each with its own ``--out``:

``signoff run signoff/grd_slice.toml --only layout,timing -j 8``::

    SIGNOFF PARTIAL grd_slice (not signed off): 12 passed; open: routing, electrical; not applicable: antenna

- Placement, macros, grid, parasitics, corners, slack (setup +25.9 ps, hold +15.9 ps), clocks, constrained,
  exceptions and sdc pass.
- **Routing**: 5 markers, as the route stage left them: ``Metal_Spacing/M2`` 2, ``M4`` 1, ``M6`` 2, all on join-station
  nets at ``u_merge``'s west side (x = 565.45 to 565.48 um, y = 74.1 to 80.9 um).
- **Electrical**: 29 pins over 320 ps at SS (worst ``wire3625/A``, 457 ps), the slew that the ECO stage's repair
  takes (27 before the release's ECO, 2 after it).
- Its IR figure (1.53%) is not valid: the scratch build folder had no sign-off runs of the partitions, so each
  counted only with its Liberty (41.5 mW in all).

``--only levels,power,ir``, with the partitions' sign-off runs of the release in the scratch folder, and with
their release GDS files, whose geometry main's rebuilt ones equal (they differ only in the GDS date stamps, 570 and
732 bytes, and ``levels`` first failed on them with "no run of its own has judged this GDS")::

    PASS  power        4 of 4 items passed, 138 s
            note: each grd_lane counts with the 31.36 mW of its own run
            note: each grd_merge counts with the 55.62 mW of its own run
    PASS  ir           2 of 2 items passed, 404 s
    PASS  levels       2 of 2 items passed, 0 s
    figures: power_mw=222.53

- **IR**: ``drop/VDD`` 2.3349% (at most 2.4), 16.3 mV at ``u_lane3`` (529.572, 64.8); ``drop/VSS`` 2.0439%, 14.3 mV
  at ``clkdelay_clkbuf_stations_2_11`` (365.958, 133.92). The release's two-cut stacks gave 2.57% on ``VDD`` at the
  same place, and the strip-rebuild layout's 2 x 2 arrays 2.32%. The margin is 0.07 points.

Not run on this database: the function and logic groups, drc and lvs, and the own checks.

Result
------

The routing markers at the merge's west side are not fixed by a keep-out in the slice. Their cause is the merge's
pin order: each flush bus should reach the west side in one band of its own, in the order in which the join
stations stand, so that no two stations' nets cross at the side. That is a change to the merge's floorplan, and
with it a new merge layout and sign-off and a new slice layout; it has not been made.

The three-cut stacks of ``b97695c`` bring the slice's static drop within its limit (2.33% against 2.4%) on a routed
database of main's flow; a whole sign-off run of a finished layout has still to confirm it. Main's flow after this
record is that of ``b97695c``: the keep-out and the ECO's slew margin are both taken out again.
