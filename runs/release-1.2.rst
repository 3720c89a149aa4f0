Release 1.2
===========

Release 1.2 carries the APB bridge's reset mend (``6ba7a74``) and the throughput target of 16 visibilities per 144
cycles (``efc9ca4``) on release 1.1's flow. It was run as one ``make -j3 THREADS=8 signoff`` in a ``git clone`` of
``efc9ca4`` beside the checkout, with an empty build folder (run "release-1.2a").

APB accesses cut by rst_n (6ba7a74)
-----------------------------------

An APB write whose access phase met a minimum-length ``rst_n`` (then 4 ``clk`` cycles) could run again on the reset
state. The ``clk`` side left reset about 8 ns after the fall, while the bridge still held the request until its
next ``pclk`` edge. The register file ignores a request that is high when it leaves reset, but its request
synchronizer's output stage was cleared by the same reset and read 0 in the first cycle after it, so the flag that
should have held the request off set at once. Two cycles later the held request began a new access, now with
CTRL.enable at 0 and PADDR at 0, and a PDATA write that had been refused was stored at plane 0 tap 0. The bridge
also took ``rst_n``'s asynchronous assertion into its ``pclk`` state registers as plain data.

The fix has three parts. ``grd_sync2`` resets neither stage, so its output is a real sample in the first cycle
after a reset. The bridge takes its ``grd_reset_sync`` output through a ``grd_sync2`` (``u_core_sync``) before any
state register, so it sees the reset at the second or third ``pclk`` edge after the fall and its end at the fourth
or fifth after the rise. The minimum ``rst_n`` becomes 3 ``pclk`` cycles, so the bridge has stopped passing
accesses before the ``clk`` side leaves reset. The interface page's Resets section gives the rules of the mended
bridge, and the bench follows them.

The bench's new cut-write sweep (``cut_writes``, the end of ``reset_min``) cuts 198 writes (a CTRL write of 1, a
PADDR write and a PDATA write refused because dispatching is on) with ``rst_n`` falling at 0.303 ns steps through
the first two ``pclk`` cycles of the access phase, and reads back CTRL, PADDR and plane 0 tap 0. Runs of the
bench on the RTL of ``ba5f490`` (built in a scratch folder) and of ``6ba7a74``:

=====================================  =====================================  ===================
Run                                    ba5f490                                6ba7a74
=====================================  =====================================  ===================
``cut_writes``, 30 ns ``rst_n``        132 errors (pslverr before the bridge  0 errors
                                       can see the reset)
``cut_writes``, 3.6 ns ``rst_n``       248 errors                             0 errors
(scratch bench only)
``reset_min``                          BENCH FAIL                             BENCH PASS
``reset_clk``                          BENCH FAIL                             BENCH PASS
=====================================  =====================================  ===================

Lines from the two ``cut_writes`` runs on ``ba5f490``::

    BENCH ERROR at cycle 8937: CTRL write of 1 cut by rst_n 0.05 ns into its access phase ended with pslverr 9.9 ns after the fall, before the bridge can see the reset
    BENCH ERROR at cycle 8997: CTRL 1 after a CTRL write of 1 cut by rst_n 0.05 ns into its access phase
    BENCH ERROR at cycle 52253: plane 0 tap 0 is 0x5a0002, not 0xa53c96, after a refused PDATA write of 0x5a0002 at PADDR 0x0ac cut by rst_n 0.66 ns into its access phase

At a 30 ns ``rst_n`` the old bridge drops the request long before the ``clk`` side leaves reset, so the replay
itself shows only with the short pulse of the old minimum. The short-pulse run is a scratch copy of the bench and
is not in the tree: the interface page guarantees nothing for a pulse under the minimum. On ``6ba7a74`` every bench
run passes, ``reset_min``, ``reset_clk`` and ``reset_apb`` also at ``clk`` periods from 0.85 to 1.1 ns, and the
slice's sign-off function group (lock, design, bench, coverage, mutants) passes: lines 100%, branches 99.41%,
mutants 30 of 30 and control 20 of 20. Not checked by the bench: the interface page's bound of six ``pclk`` cycles
on the access phase (the bench gives up on an access after 300), and the model's range of edges at which the bridge
sees the reset is taken as written, so 52 of the 181 accesses that met ``rst_n`` in the sweep fall in the class where either
outcome is allowed, and a write of them is judged only on where it landed.

Clean build (release-1.2a, efc9ca4)
-----------------------------------

One ``make -j3 THREADS=8 signoff`` in a fresh clone of ``efc9ca4`` with an empty build folder, 05:24 to 08:16 on
2026-12-29 (10,299 s). The partitions' inputs are release-1.1e's, and their figures came out the same.

Verdicts (RELEASE FAIL, 2 of 10 items)::

    SIGNOFF PASS grd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    own tests on RTL (latency, lane rules, four-state reset)   PASS
    own tests on the final gate netlists                       PASS
    scan shift (lane, merge, slice)                            PASS
    SLVT share                                                 PASS
    flat timing                                                PASS
    flat timing margins (30 ps setup, 8 ps hold)               FAIL (FAIL)
    RELEASE FAIL: 2 of 10 items failed

The second failed item is make's exit status, which the margin check sets. Its one line::

    flat_margins: budget grd_merge drain_ready input u_merge func SS: setup margin 29.0 ps
    FLAT_MARGINS FAIL: 1 of 208 budget lines and 114 segments keep less than 30 ps of setup or 8 ps of hold

The lane's scan inputs at ``u_lane2``, which failed the margin check in release-1.1e, now keep 16 ps of hold margin
(outside minimum +6 ps against a budget of -10 ps), with the slice repair's own constraints. The merge's
``drain_ready`` was at exactly 30.0 ps in release-1.1e; with the slice's new placement its outside path at SS is
0.416 ns against the budget of 0.445 ns. The cause was not traced in this run; the path runs from the slice's east
port to the merge's pin and no repair targets a margin on it.

=========================  ==========================================================================================
Level or check             Figures (release-1.2a)
=========================  ==========================================================================================
grd_lane                   **SIGNOFF PASS**: setup +24.2 ps, hold +8.7 ps, port skew 11.5 ps, clock-pin slew
                           41.2 ps, IR 0.50%, mutants 100 / 100; route 2,158 s, ECO 1,326 s
grd_merge                  **SIGNOFF PASS**: setup +8.4 ps, hold +7.2 ps, port skew 34.6 ps, clock-pin slew 34.3 ps,
                           IR 0.33%, mutants 96.7 / 100; route 2,160 s, ECO 1,730 s
grd_slice                  **SIGNOFF PASS**: setup +38.6 ps, hold +18.1 ps, port skew 17.1 ps, clock-pin slew
                           40.8 ps, IR 2.34%, 222.8 mW, DRC 0 judged markers (202 of 1,008 windows), 15,535 cells,
                           mutants 100 / 100; placement +41.8 ps, clock tree 457 s, route 1,494 s (0 violations,
                           its extraction +33.0 / +14.3 ps, 0 pins over the slew limit), ECO 1,690 s (one round,
                           +38.6 / +19.9 ps on its own extraction), finish 51 s; sign-off's DRC check 1,816 s, LVS
                           831 s (by tracing, since the kit has no deck)
gate netlists              latency 3 of 4 and 3 of 3 cycles over 312 rows, no unknown control output (GATES PASS)
scan shift                 5 lane chains, 6 merge chains, all 29 slice chains from its ports (1,948 top scan flops)
SLVT share                 lane 7.7%, merge 9.5%, top 7.5%, whole slice 8.0% (lane counted four times)
flat timing                every segment meets in all four placements at both corners and modes
flat margins               one line under 30 ps of setup: the merge's ``drain_ready`` at SS (29.0 ps)
=========================  ==========================================================================================

The routing picture is ``runs/slice_routing_release-1.2a.png`` (M6 and M7, from this run's final database), and
``runs/signoff.csv`` holds the figures that the three ``--record`` runs wrote. No ECO script or metal patch was
made for release 1.1's layout, so none is left over: the mend went through a new run of the flow.
