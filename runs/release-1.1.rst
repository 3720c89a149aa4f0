Release 1.1
===========

Release commit ``328a367``. Run: ``git clone`` of main at ``328a367`` into a new folder beside the checkout, with an
empty build folder, then, once, ``make -j3 THREADS=8 signoff``, started at 17:50 on 2026-12-27. The Makefile pins
each level's layout to its thread count (partitions 4, slice 8); ``THREADS=8`` sets the tests, the own checks and
the sign-off command (``-j 8 --record``). A first start of the same command at ``14d73aa`` (17:14) was stopped after
35 minutes, in the partitions' ECO stage, to take in the slice's repeatability fixes below (``328a367``). ``make signoff`` now makes every step even after one has failed and ends
with each step's verdict (``build/signoff.log``, ``scripts/signoff_summary.py``).

What the release carries beyond the rederive run (``cf904c4``):

- port budgets of both partitions by the segment-sharing rule (Tislit-GRD plan, Port budgets), from flat timing
  of the rederive layouts;
- an ECO stage judged on the extraction of its own route (``flow/eco.sh``, ``flow/slew_judge.tcl``): a round
  that leaves a pin over the slew limit at SS gets a second round, and the stage fails after that;
- the release run's summary of every step;
- a slice floorplan and clock tree that repeat exactly (``328a367``, below).

RESULTS

Why the slice's detailed route did not repeat
---------------------------------------------

Earlier records found two builds of the slice at the same commit content differing from the detailed route on
(release-1.0 record: 8 and 5 route violations). Three route stages of the rederive slice were run on this machine
from the same clock-tree database (rederive ``cts.odb``, ``cf904c4`` content), each with its own build folder:

======================================  ==================  ===============================================
Run                                     Threads             Result
======================================  ==================  ===============================================
rederive (session of 2026-12-27 08:19)  8                   route 0 violations; ECO +34.1 / +4.1 ps, 32 cells
second route (``r2``, machine idle)     8                   the same violation count after every pass (9,440,
                                                            2,518, 2,225, 219, 39, 12, 12, 0); the same
                                                            guides; extracted route SPEF, final DEF and final
                                                            netlist identical to the rederive's byte for byte
                                                            (only the SPEF's date line differs)
third route (``r3``)                    8, all on 4 cores   the same violation counts and guides, and an
                                        (``taskset -c 0-3``) extracted route SPEF identical to the second's
======================================  ==================  ===============================================

So the route stage repeats exactly at 8 threads from the same database, even with its threads crowded onto fewer
cores: the detailed router's result depends on its thread count (pinned) and its input, not on the scheduling.
Its time: 1,405 s for the second route stage (idle machine), 2,240 s for the third on four cores.

The differences therefore came in ahead of the route stage. The slice's floorplan, placement and clock tree were
built again from the rederive partitions and synthesis (``cf904c4`` content) and compared with the rederive
databases as DEF:

- floorplan and placement: every component, net and pin identical; only the member order of the station groups
  differed. ``flow/floorplan_slice.tcl`` put the cells into each group after ``lsort -unique`` of their handles,
  whose text carries the object's address, so the order followed the memory layout of the run.
- clock tree: 12 components differed, all clock delay buffers of the stations (for example
  ``clkdelay_clkbuf_stations_0_1``, ``FS`` in one run and ``S`` in the other, at the same site), and the mean clock
  arrival moved by 0.1 ps (391.3 against 391.4 ps at SS). Different pin positions then give the router a different
  problem.

With the groups filled in name order, two further builds (each in its own folder) had identical floorplans and
placements, but their clock trees still differed in the same buffers' orientations. ``optimize_mirroring`` after the
clock tree's detailed placement flips cells about their vertical axis where that shortens wire, and it chose
differently from run to run for these buffers. Without that call, the two builds gave identical clock-tree
databases (no DEF line differs). Both changes are in ``328a367``; the cost is 2.3 ps of mean clock arrival (393.6
against 391.3 ps) and 1.8 ps of setup after the tree (+34.7 against +36.5 ps), on the rederive inputs. No setting
of the detailed router was needed. The partitions' own stages were not compared again here; the earlier records
found them repeating at 4 threads.

Slew on the crossings
---------------------

The route stage's own extraction of the rederive slice (``route.spef``) has 30 pins over 288 ps at SS and 11 over
the 320 ps limit, worst ``wire4639/A`` 425.3 ps, ``wire3403/A`` 416.8, ``wire4592/A`` 396.9 and ``wire3702/A``
377.1 ps; the ECO stage's repair (10% margin, 32 cells) brought the finished layout to one pin over 288 ps
(``read_word[26]$_DFFE_PP_/D`` in the plane store, 288.4 ps) and none over 320. The crossing nets at the top of
that list each join a repeater in the channel west of ``u_lane1`` to the next one east of it, about 90 um apart:
``net2228`` (``wire2228``, BUFx24 at x = 268 um, to ``u_lane1/fill_slot`` and ``wire3403``, BUFx16f at x = 359 um)
carries 49.1 fF, 41 fF of it coupling, and 6.05 kOhm, of which 4.3 kOhm lie in three segments of 1,950, 1,333 and
1,020 Ohm. Its global-route guide shows where: the repeaters and the lane pin stand at y = 64 to 65 um, the wire
over the lane runs on M6 at y = 130 um, and both ends climb on M3, 63 um on the west side and 43 plus 19 um on the
east, about 125 um of M3 at about 36 Ohm/um with its vias, so the resistance is about what the platform's layer
figures give for that route. The capacitance is not: about 215 um of wire carry 49.1 fF in the extraction (0.23
fF/um, 84% of it coupling to neighbours), where the platform's figures for M3 and M6 (0.15 and 0.18 fF/um) give
about 35 fF. Scaled by that, the slew that the route stage's repair saw would be about 300 ps, under the limit, which
would explain why it left the net alone (a reading of the figures, not a run of the repair).

The rule asked for (every crossing's worst slew on the route stage's own extraction at most 288 ps, by spacing,
size and layer) is not met and stays open: repeaters can stand only in the channels, which sets their spacing at
the lane pitch; a larger repeater does not help a segment whose delay is its wire's; what the route shows is the
climb on M3 from the repeater rows to the M6 track and a capacitance estimate 30% low, which repeaters at the
track's height, a rule that keeps the climb on M5 and M7, or layer figures fitted to the extraction would remove or
reveal. None was built in this release. What the release does build is the ECO's judge:
the ECO stage extracts its own routed result and repairs again, or fails, while any pin is over the limit at SS.
On the rederive databases the judge fails the route stage's extraction (11 pins over) and passes the final layout.
