Tislit-GRD integration notes
============================

The slice is handed to chip integration as one hardened block, ``grd_slice``, about 683 x 135 um, which contains
four placements of the ``grd_lane`` abstract and one of ``grd_merge``. The chip places eight slices between the
X-engine array and the memory-controller row. The ports, registers and behaviour are specified in the Tislit-GRD
interface page, and the floorplan, bus plan and power plan in the Tislit-GRD plan.

Hand-off views
--------------

``make handoff`` gathers the views below from the final routed database of each level into ``build/handoff/``,
one folder a level, with the plan, the port budgets and these notes in ``build/handoff/doc/``.

===============  ===================================  ===================================  =========================
View             ``grd_slice``                        ``grd_lane``, ``grd_merge``          Notes
===============  ===================================  ===================================  =========================
GDS              slice with the partitions merged     one per partition                    ASAP7 layers only
DEF              final placement and routing          final placement and routing
LEF              not built                            partition abstracts                  pins, obstructions to the
                                                                                           top layer of the level
Liberty          not built                            timing model at SS, TT and FF        one corner per view
netlist          final Verilog                        final Verilog                        with scan inserted
SPEF             one, from the final layout           one, from the final layout           the kit's extraction
                                                                                           rules, read at both corners
SDC              ``func`` and ``shift``               ``func`` and ``shift``               the partition SDCs hold
                                                                                           the port budgets below
===============  ===================================  ===================================  =========================

Each Liberty view is written in a session with one corner loaded, from an SDC that sets no driving cell on the clock
port. A driving cell on ``clk`` would be counted into every arc of the model (about 25 ps in ASAP7), and several
loaded corners would give all views the slow clock-to-output. For flat timing of the slice, read each level's final
netlist, link the top, and read each partition's SPEF against its instance path.

Slice ports
-----------

APB, the resets, ``scan_en``, ``test_mode`` and the top's scan chains 26 and 28 enter the west edge, and the
drain leaves the east edge. Chain 27, which runs through the flush stations in the channels, has its input on the
north edge over the channel east of ``u_lane0`` and its output over the channel west of ``u_merge``. The visibility link enters the north edge above the dispatcher, between x = 108 and
158 um. ``clk`` enters the north edge near the middle (about x = 364 um). The
partitions' scan chains have their ports on the north edge above their partition: chains 0 to 19 over ``u_lane0`` to
``u_lane3``, five each, and chains 20 to 25 over ``u_merge``. The slice's port timing is:

================================================  =========  ============  =============
Ports                                             Clock      Direction     Delay outside
================================================  =========  ============  =============
``vis_valid``, ``vis_data``                       ``clk``    in            450 ps
``vis_ready``                                     ``clk``    out           400 ps
``drain_valid``, ``drain_data``, ``drain_last``   ``clk``    out           360 ps
``drain_ready``                                   ``clk``    in            330 ps
``apb_*``                                         ``pclk``   in and out    5 ns
``scan_in``                                       both       in            450 ps
``scan_out``                                      both       out           300 ps
================================================  =========  ============  =============

The scan budgets hold in the functional mode only, where scan data is unused. In the shift mode every port has 3 ns.

Every link and APB port is taken into a register or driven from one, so no path runs through the slice from port to
port.

Partition port budgets
----------------------

Each signal between levels leaves a register on one side and enters a register on the other. The budgets below are
the delay allowed outside the partition, as seen at its pin, in the functional mode: the latest for setup and the
earliest for hold. They are derived from the segments of the bus plan with the flush stations (Tislit-GRD plan,
Flush stations and Segment delays) and from the positions in the slice as built: the top region ends at x = 163 um,
lane k spans 175 + 97.6k to 260.6 + 97.6k um, each split station stands in the 12 um channel east of its lane, the
registers that take the merge's buffer-free outputs stand in the channel between ``u_lane1`` and ``u_lane2`` from
x = 359 um, and the merge starts at x = 565.5 um. A setup budget is set by the placement with the longest segment
and a hold budget by the one with the shortest, and because the lane abstract is shared, each lane budget must hold
in all four placements. A segment from or to a register of the top costs that register's clock-to-output (95 ps
for ``SDFHx1`` at SS, 25 ps at FF), repeated M6 at 0.6 ps/um, about 40 um of drops to the pins and 30 ps of skew,
and an output budget adds 8 ps for the capturing register.

A wire between a lane and the merge has a partition at each end, so its two budgets must add up to the cycle after
uncertainty (882 ps) and the wire, or both partitions could meet their own constraints while the slice misses. A
lane keeps 400 ps from its clock to its flush pins and the merge 200 ps to its grant pins, and the other end gets
the rest. The lane's share is wide because its flush data registers drive the pins from across the lane (its
placement missed by 192 ps at a 200 ps share). The constraints files carry the same derivation next to each
budget, and the sign-off configuration of each partition holds its SDC to these figures.

==========================================  ====  ============  ================================  ===========  ===========
Ports                                       Dir   Setup budget  Set by                            Hold budget  Set by
==========================================  ====  ============  ================================  ===========  ===========
lane ``vin_*``, ``fill_*``, ``rst_n``       in    360 ps        ``u_lane3``, 385 um from the top  25 ps        ``u_lane0``
lane ``vin_credit``, ``vin_release``        out   270 ps        ``u_lane3``, 385 um               -10 ps       ``u_lane0``
lane ``flush_*`` outputs                    out   480 ps        the lane's 400 ps share           -10 ps       split station
lane ``flush_grant``                        in    440 ps        the merge's 200 ps share and      25 ps        ``u_lane3``
                                                                345 um to ``u_lane0``
merge ``flushk_req``                        in    640 ps        the lane's 400 ps share and       25 ps        ``u_lane3``
                                                                345 um from ``u_lane0``
merge ``flush0_*`` to ``flush2_*`` inputs   in    330 ps        split station, cells 4 to 7,      25 ps        join stations
                                                                340 um
merge ``flush3_*`` inputs                   in    465 ps        the lane's 400 ps share and       25 ps        ``u_lane3``
                                                                52 um
merge ``flushk_grant``                      out   680 ps        the merge's 200 ps share          -10 ps       ``u_lane3``
merge ``tile_close_*``, ``rst_n``           in    415 ps        dispatcher, 482 um                25 ps        dispatcher
merge ``tile_free_*``                       out   190 ps        buffer-free registers, 246 um     -10 ps       same
merge ``drain_*`` outputs                   out   410 ps        slice port                        0 ps         slice port
merge ``drain_ready``                       in    380 ps        slice port                        0 ps         slice port
==========================================  ====  ============  ================================  ===========  ===========

In the shift mode every partition port has 3,000 ps for setup (3,050 ps on the merge's drain pins) and keeps its
functional hold budget.

For an output the hold budget is the time after the clock edge that the outside needs the old value held, so the
partition's clock-to-pin delay must be at least that much. For an input it is the earliest arrival that the
partition may assume. The drain budgets add 50 ps for the east port strip to the slice's own port delays.
Skew is left out of the hold budgets, and between a lane and the merge an output's -10 ps and an input's 25 ps
leave a gap, because the wire lies in the top's channels and the top pads it with hold buffers where the two
ends' clocks differ. At a split station ``flush_valid`` selects the half that each of the 144 data registers
takes, so the station needs 31 ps of wire, about 65 ps of select tree, 63 ps for the AND and AO21 pair of the
half select, 8 ps of setup and 30 ps of skew, 197 ps in all, well inside the lane's 480 ps. The budgets before
the stations (210 ps in and 170 ps out for most groups) left every port group of both partitions between 258 and
553 ps of slack at SS on the clean-rebuild layouts. Flat timing must confirm the estimates in this table, with the
worst figure of each group over the four placements; a budget that does not hold is a listed miss. The tables
below are generated from flat timing by ``make bus-tables`` on the final layouts of the release-1.0 run. Every
bus segment meets setup and hold there, but 25 budget lines at SS in func take more outside than their budget, by up
to 377 ps on the merge's ``flush0_`` inputs. The derivation's terms (95 ps of launch, 0.6 ps/um of repeated M6, 40 um of drops and 30 ps of
skew) fall short of the built segments, and which of them is off has not yet been read from the paths. These are
listed misses, not budgets to edit.

.. include:: port_budgets.rst

Clock and reset hookup
----------------------

``clk`` is a single 1.1 GHz clock at the north pin. The slice tree balances all five partition clock pins and the
top's registers, and each partition builds its own tree to a target of 150 ps insertion delay at SS (a target
until the first clock tree of each partition confirms it). ``pclk`` serves only the APB bridge at the west end. The
two clocks are asynchronous, and each crossing between them goes through a synchronizer or the APB handshake, so the
chip's constraints need no timed path between them.

``rst_n`` and ``presetn`` may assert at any time, asynchronously. Each is synchronized inside the slice, so the chip
need not release them in step with a clock. Their minimum lengths are in the interface page, under Resets. With
``test_mode`` high both synchronizers are bypassed and the pins reach the logic directly.

Scan
----

The slice has 29 chains, numbered as in the interface page under Slice ports: five in each lane, six in the merge, two
in the top's ``clk`` domain and one in its ``pclk`` domain. As stitched, the top's ``clk`` chains hold 894 and 955
flops (the second one the flush stations) and its ``pclk`` chain 73. In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
``rst_n`` and ``presetn`` are held high.
All flops but those inside the reset synchronizers and two-flop synchronizers are on chains. The clock gates that
synthesis inserts take ``scan_en`` on their test input.

Power hookup
------------

The slice is powered through its M8 (horizontal) and M9 (vertical) mesh, with one net each for ``VDD`` and ``VSS``.
We assume the chip's bumps sit in a 50 um array for each rail over the slice, with rows at y = 25, 75 and 125 um for
both rails and the ``VSS`` columns 25 um east of the ``VDD`` columns (``VDD`` at x = 12.5 um plus multiples of 50). The
slice's IR figures hold for that map only. Of the 3% static IR limit per rail, the
slice takes 2.4% from the bumps to its stack sites, and each partition takes 0.6% from those sites down to its cells.
The partitions' supply pins are their straps: M5 in the lanes, M5 and M6 in the merge. The SRAMs are counted at
2.5 mW each for the 12 ``fakeram_256x64`` in the partitions and 6 mW each for the 4 ``fakeram7_256x256`` in the top.

What is estimated
-----------------

The outline, pins and scan chains above are as built. The following are still planned figures or estimates:

* the partition port budgets above, which are derived from the plan's segments; the worst figure of each group
  over the four placements, from flat timing on a closed layout, is still open
* the SRAM timing figures, because the SRAM models have typical timing only, and every figure that rests on them
* the IR figures, which hold for the assumed bump map only
* the power figures, from the sustained workload's activity and the SRAMs' Liberty figures
