Port budgets from the built segments, and the merge's flush pins in bands
=========================================================================

Runs: both partitions and the slice again, at the pinned thread counts (partitions 4, slice 8) in the build folder
of this machine, from ``b160a45`` on (budgets and pin bands) with the lane's ECO slew margin of the commit that
carries this record. Figures from ``build/*/reports/*.summary``, ``route_drc.rpt``, the sign-off reports under
``build/signoff/`` and flat timing.

Why
---

Two items of the closure issue were left after release 1.0 and the keepout record. Flat timing of the release-1.0
layouts showed 25 budget lines at SS func (14, 18 and 13 in the other corner and mode pairs) that took more outside
the partition than their budgets gave, while every bus segment met setup and hold. And every routing marker of the
slice since the stations went in lay at ``u_merge``'s west side between y = 71 and 83 um, where the pin placer had
given each flush port two groups of pins, so that three join stations' nets crossed in the last micrometres before
the side.

Port budgets
------------

The budgets were derived from an estimate of each segment (launch, 0.6 ps/um of repeated M6, 40 um of drops, 30 ps
of skew). The built segments spend up to 377 ps more outside. The new budgets take the worst figure of each port
group in flat timing of the release-1.0 layouts, setup at SS from the farthest placement and hold the earliest at SS
or FF from the nearest, with about 30 ps of setup and 10 ps of hold margin (Tislit-GRD integration notes, Partition
port budgets). Before the partitions were rebuilt, each new budget was timed on the release-1.0 partition layouts
(OpenSTA, final SPEF, SS) to see what the partitions would have to give:

=====================================  ==========================  =============================================
Budget                                 Slack inside, release-1.0   What followed
                                       layout
=====================================  ==========================  =============================================
lane ``fill_*`` at 690 ps              -6.0 ps                     taken as 680 ps (656 ps built, 24 ps margin)
merge ``flush0_*`` at 750 ps, whole    -85.8 ps                    path: three hold buffers on
port                                                               ``flush0_data[89]``, a bit of the join station's
                                                                   half, whose hold budget is 25 ps
merge ``flush0_*``, far half 750 ps,   -81.1 ps                    ``flush0_data[195]`` carries two hold buffers;
near half 330 ps                                                   the far half gets a hold budget of 80 ps
merge ``drain_ready`` at 430 ps        -20.5 ps                    taken as 400 ps (398 ps built)
every other group                      +16.3 ps or more            as derived
=====================================  ==========================  =============================================

At FF the merge's flush input registers get their clock 43 ps after the mean arrival that the budgets count from
(191 ps against 148 ps), so an input at 25 ps needs about 40 ps of delay inside, and the flow's hold repair put two
or three ``BUFx2`` on each such path. The far half (cells 4 to 7, bits 144 to 287) comes 300 um from the split
station, and its built wires give at least 91 ps at FF, so it takes a hold budget of 80 ps and keeps its setup
room.

Sign-off's ``sdc`` check matches a ``[[timing.port]]`` name as a plain name or with ``*``. On a copy of the release
checkout (``--only sdc``, 457 and 492 s) the entry ``flush0_data[144]`` bound its bit, while
``flush0_data[[]14[4-9]]``, ``flush1_data?14[4-9]?`` and ``flush2_data\[14[4-9]\]`` matched no port ("matches no
port"), and a plain-name entry before the port's ``flush0_*`` entry took the bit from it. The far bits therefore
have an entry each in the merge's configuration, 432 a mode, written from the SDCs by
``scripts/far_port_entries.py``; ``make far-port-entries`` compares them and ``make far-port-entries-bad`` shows
that a copy without markers and a drifted copy are caught. Flat timing reads the names the same way and reports such
bits as one group (``flush0_data[144:287]``).

Flat timing of the release-1.0 layouts against the new budgets (scratch folder, same netlists and SPEF): every line
passed except the lanes' flush outputs at -62 ps of hold at SS in ``u_lane2`` (both modes), against -60 ps taken
from the FF figure (-48 ps). The hold budget of the lanes' flush outputs became -70 ps before the lane was rebuilt.

Merge pin bands
---------------

``flow/floorplan_merge.tcl`` gives each flush port a band of the west edge: port 2 from 2 to 25 um, port 0 from 25
to 48, port 3 from 48 to 78 (the lane's flush pins are at 48 to 77 um, so its wires cross the channel straight),
port 1 from 78 to 103, and clock, reset, tile and scan pins from 103 to 129 um. The pin placer fits every port in
its band (floorplan run of 13 s); in the merge's floorplan, port 2 lies at 4.7 to 24.5 um, port 0 at 26.6 to 48.0,
port 3 at 52.6 to 77.9 and port 1 at 78.0 to 103.0.

A slice placed on an abstract written from that merge floorplan (scratch folder, partitions' views otherwise of
the release) had no overflow at global route (0.0 adjustment, 50 congestion iterations), with +16.5 ps of setup and
+6.9 ps of hold at that global route.

Partitions
----------

=========  =============================  ==================  ==================
Level      Stage                          WNS / TNS / hold    Cells, route
                                          (ps)
=========  =============================  ==================  ==================
grd_lane   placement                      -12.0 / -0.012 ns   6,108 um2
                                          / +24.8
grd_lane   clock tree                     +1.3 / 0 / +4.8
grd_lane   global route after repair      +1.6 / 0 / +7.6     0 violations
grd_lane   ECO, final                     +21.7 / 0 / +8.9    24,418 cells
grd_merge  placement                      -31.8 / -0.168 ns
                                          / +40.5
grd_merge  clock tree                     +1.7 / 0 / +4.9
grd_merge  global route after repair      +16.1 / 0 / +10.0   0 violations
grd_merge  ECO, final                     +26.7 / 0 / +8.4    28,492 cells
=========  =============================  ==================  ==================

The first sign-off runs of these layouts failed:

- ``grd_merge``: ``hold/shift/FF`` -25.2 ps on ``flush2_data[286]`` (378 endpoints), since the shift SDC still
  gave the far bits the 25 ps hold budget that the functional SDC no longer does. The shift SDC now keeps their
  80 ps, with 432 shift entries in the configuration. The merge's second run gave **SIGNOFF PASS** (28 passed).
- ``grd_lane``: ``output_hold/shift/FF`` -19.3 ps on ``vin_release[1]``, since the shift SDC gave every output the
  flush outputs' -70 ps; it now keeps each output's functional hold budget. And ``slew/func/SS``: three pins at
  322.2 to 324.1 ps against 320 ps, the loads of one ``BUFx2`` net (``_07027_``, 36 fF, ten loads over 84 um of
  the lane). The ECO stage's repair saw it below the limit; the lane's ECO now repairs with a 10% slew and
  capacitance margin (``ECO_SLEW_MARGIN``). That ECO added 189 cells (159 before) and the final layout gives
  +21.7 ps of setup and +8.9 ps of hold.

The change to ``flow/eco.tcl`` also reran the merge's ECO stage, whose settings are unchanged.

Sign-off of the partitions
--------------------------

Both partitions as built at ``239722d``, each by a whole ``signoff run ... --record`` at 4 threads (the merge after
its ECO stage had run again for the changed script, with the figures of its run before):

=========  ==================  ===============================================================================
Level      Verdict             Figures
=========  ==================  ===============================================================================
grd_lane   **SIGNOFF PASS**    setup +21.7 ps, hold +8.9 ps, clock-pin slew 39.0 ps, port skew 18.7 ps, IR 0.50%,
           (28 passed)         utilization 60.0%, 24,414 placed cells, 31.4 mW, DRC 0, mutants 100 / 100
grd_merge  **SIGNOFF PASS**    setup +26.7 ps, hold +8.6 ps, clock-pin slew 33.4 ps, IR 0.32%, utilization 56.5%,
           (28 passed)         28,484 placed cells, 55.9 mW, DRC 0, mutants 96.7 / 100
=========  ==================  ===============================================================================

Slice on the first lane layout (stopped)
----------------------------------------

The slice ran on the first lane layout of these budgets until its route stage, and was stopped in its ECO stage
when the lane's slew fix changed the lane's timing views:

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +49.9 / 0 / +28.8
clock tree                             +36.5 / 0 / +2.7
global route, before repair            +7.8 / 0 / +1.1
global route, after repair             +16.6 / 0 / +10.3 (no overflow at 0.0)
detailed route violations              **0** (5 in the three-cut layout's route stage, keepout record)
=====================================  =================================

The route stage ended clean for the first time since the stations went in: the pin bands removed the crossing at
the merge's west side.

Slice on the signed-off partitions
----------------------------------

The slice again from its placement, on the partitions as signed off above (``239722d``). Up to the clock tree its
figures are those of the stopped run to the digit; the lane's new views moved global route's hold by 0.2 ps.

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +49.9 / 0 / +28.8
clock tree                             +36.5 / 0 / +2.7
global route, before repair            +7.8 / 0 / +1.1
global route, after repair             +16.6 / 0 / +10.5 (no overflow at 0.0)
detailed route violations              **0**, after 30 in its middle passes (2,944 s, 11.3 GB)
=====================================  =================================

``runs/slice_routing_pin_bands.png`` shows the final layout's M6 and M7 wires.

Its ECO stage's extraction, before the repair, found 9 pins over the 320 ps slew limit at SS (``eco_extracted_drv.rpt``):
six repeater inputs (``wire4642/A`` 385.1 ps, ``wire3477/A`` 367.0, ``wire4629/A`` 363.1, ``wire4644/A`` 350.2,
``wire4345/A`` and ``wire4098/A`` 329.3) and three cell pins at 322.1 to 324.5 ps. The ECO stage (about 38 minutes) then
gave:

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
ECO, extracted, before repair          +32.5 / 0 / +6.3
ECO, after repair (estimated)          +32.5 / 0 / +10.9; 14 cells added, 28 nets routed again
ECO, detailed route violations         **0**
final (extracted)                      +33.6 / 0 / +10.6; 15,453 top cells without fill and taps
=====================================  =================================

This is the first finished slice layout of main's flow on the signed-off partitions. It has no whole sign-off
run in this record. Sign-off with ``--only routing,electrical,slack,clocks`` (14 threads, 257 s, verdict FAIL
since the run left checks out and one row was stale) gave:

- ``slack`` PASS (39 of 39): setup +33.6 ps, hold +10.6 ps, by the partitions' Liberty views.
- ``clocks`` PASS (16 of 16): clock-pin slew 45.7 ps, port skew 18.5 ps.
- ``routing``: every rule item passed, 0 router violations; the check failed only on the pending row of the
  markers ("nothing fails under the pending row grd_slice:routing:*: remove the row"), which is removed with this
  record. The markers at the merge's west side are gone.
- ``electrical`` OPEN on its pending row: 2 pins over 320 ps at SS, ``wire4263/A`` 342.0 ps and ``wire3549/A``
  321.0 ps, 1 at TT (320.8 ps).

Not run on this layout: IR, DRC, LVS, power, the function groups and ``levels``; no whole sign-off run.

Flat timing on the new partitions, slice at its route stage
-----------------------------------------------------------

Flat timing (``scripts/flat_timing.tcl``, all four corner and mode sessions, 3 threads each) on the signed-off
partitions' final netlists and SPEF with the slice's netlist and SPEF of its route stage (``route.odb`` written
as Verilog, ``route.spef`` from the ECO stage's extraction; scratch folder). This is not the slice's final layout:
its ECO stage changes the top's repeaters and hold buffers.

Every segment meets setup at SS in every placement, worst +127.3 ps (the flush of ``u_lane0`` into the merge;
+90.2 ps in the release), and hold at FF, worst +10.9 ps (``u_lane0``'s credit) and +18.0 ps (the flush of
``u_lane1``); the scan segments meet both in the shift mode (worst +25.6 ps of hold at the merge). Four budget
lines do not hold, in all 7 failing rows over the four sessions:

==================================  =============  ========================  =====================================
Port group                          Check          Worst outside / budget    Placement, sessions
==================================  =============  ========================  =====================================
lane ``flush_grant``                setup, SS      0.509 / 0.46 ns           ``u_lane0``, func
lane ``vin_*``                      setup, SS      0.572 / 0.57 ns           ``u_lane3``, func
lane ``vin_credit``                 hold           -0.032 / -0.025 ns        ``u_lane0``, SS and FF, both modes
merge ``scan_in*``                  hold, FF       -0.007 / 0 ns             ``u_merge``, func
==================================  =============  ========================  =====================================

The grant to ``u_lane0`` takes 81 ps more outside than in the release layout (428 ps). Its path (OpenSTA, same
netlists and SPEF, SS) starts at the merge's grant register, whose clock arrives at 404.0 ps, while
``u_lane0``'s grant register gets its clock at 294.5 ps: 110 ps of the 509 ps outside are the skew between the
merge's and ``u_lane0``'s registers, which the budget, counted from the lane's mean arrival, charges to the wire.
The wire itself, from the merge's output buffer (531.1 ps) to ``u_lane0``'s input buffer (882.8 ps), takes 352 ps
through five repeaters, about 1 ps/um against the plan's 0.6. ``vin_credit``'s 12 ps less of hold has not been read
from its path yet. These are listed misses of the route-stage layout, not
budgets to edit; the final layout's flat timing has to be run before the budgets can be judged.
