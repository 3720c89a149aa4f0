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

The lane's abstract obstructs M1 to M5 over its whole area. OpenROAD's global router halves M6 in every gcell over a
macro's obstruction on the layer below, so the slice's own layout reads a copy of that abstract without the M5
obstruction and puts a routing obstruction of its own on M5 over each lane instead, ahead of its power grid. A
flow on OpenROAD that places lanes can do the same; the abstract as delivered keeps its M5 obstruction.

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
the delay allowed outside the partition, as seen at its pin: the latest for setup and the earliest for hold,
counted from the mean clock arrival at the partition's registers. Because the lane abstract is shared, a lane
budget must hold in all four placements, so its setup figure comes from the placement with the longest segment and
its hold figure from the one with the shortest.

The first budgets were estimated from the segments of the bus plan (Tislit-GRD plan, Segment delays), the next
from the worst outside figure of one finished layout plus about 30 ps of setup and 10 ps of hold margin. That left
the slice no more than its margin on every segment, however much slack the segment had. The budgets now follow the
segment-sharing rule (Tislit-GRD plan, Port budgets): flat timing gives, for each port group over every placement,
the worst delay outside the partition and the limit at which the partition's own tightest path has no slack left;
the setup budget sits halfway between them, to the nearest 5 ps, and the hold budget halfway too, rounded down to
5 ps but at least 12 ps below the earliest outside delay. In the shift mode each port group keeps its functional
hold budget and takes a setup budget by the same rule from the shift mode's figures, and the scan ports take both
from the rule. ``scripts/budget_rule.py`` computes them from the flat timing tables; the present ones come from the rederive layouts, and the constraints files carry the table next to
the budgets. The sign-off configuration of each partition holds its SDC to them, and both partitions were rebuilt
and signed off against them in the second release-1.1 run (release-1.1b, SIGNOFF PASS for both). The table below
is generated from flat timing of the crossings-b slice on release 1.1's partitions, the last finished slice layout.

The merge's flush ports 0 to 2 have two budgets each. Cells 4 to 7 of a row (data bits 144 to 287) come straight
from the split station, about 300 um away, and cells 0 to 3 with the header and valid from the join station a few
microns from the pins. The far bits of each port take a setup budget of their own by the rule, and the three ports share one hold budget,
the least that the rule gives them (55 ps; their built wires give at least 87 ps, ``flush2_`` at FF, run
rederive). The near part takes its own setup and hold budget by the rule. Sign-off matches a port name plainly or with ``*``, so the far bits have an entry each in the
merge's sign-off configuration, written from the SDC by ``scripts/far_port_entries.py`` and compared with it by
``make far-port-entries``.

A wire between a lane and the merge has a partition at each end. Each end's budget comes from the same flat timing
of the whole path by the rule, so the lane's flush outputs and the merge's flush inputs each leave the other end
and the wire their share.

==========================================  ====  ============  =====================  ===========  ===============
Ports                                       Dir   Setup budget  Worst built, setup     Hold budget  Worst built,
                                                                                                    hold
==========================================  ====  ============  =====================  ===========  ===============
lane ``fill_*``                             in    635 ps        538 ps (``u_lane3``)   25 ps        55 ps
lane ``vin_*``                              in    635 ps        539 ps (``u_lane3``)   25 ps        59 ps
lane ``rst_n``                              in    615 ps        485 ps (``u_lane3``)   25 ps        61 ps
lane ``vin_credit``                         out   500 ps        317 ps (``u_lane3``)   -50 ps       -26 ps
lane ``vin_release*``                       out   520 ps        346 ps (``u_lane3``)   -35 ps       -21 ps
lane ``flush_*`` outputs                    out   470 ps        437 ps (``u_lane0``)   -80 ps       -66 ps
                                                                                                    (``u_lane1``)
lane ``flush_grant``                        in    595 ps        446 ps (``u_lane0``)   20 ps        65 ps
lane ``scan_in*`` (functional mode)         in    620 ps        568 ps (``u_lane0``)   -10 ps       6 ps
lane ``scan_out*`` (functional mode)        out   480 ps        406 ps (``u_lane2``)   -5 ps        43 ps
merge ``flush0_*`` to ``flush2_*``, bits    in    700, 655,     646, 551, 443 ps       55 ps        87 ps
144 to 287                                        590 ps
merge ``flush0_*`` to ``flush2_*``, rest    in    460, 475,     229 ps                 20, 10,      31 ps
                                                  455 ps                               20 ps
merge ``flush3_*``                          in    555 ps        388 ps                 25 ps        84 ps
merge ``flushk_req``                        in    690 ps        638 ps                 25 ps        119 ps
merge ``flushk_grant``                      out   540 ps        403 ps                 -10 ps       43 ps
merge ``rst_n``                             in    590 ps        458 ps                 25 ps        213 ps
merge ``tile_close_*``                      in    620 ps        529 ps                 25 ps        186 ps
merge ``tile_free_*``                       out   335 ps        217 ps                 -10 ps       90 ps
merge ``drain_*`` outputs                   out   505 ps        388 ps                 0 ps         41 ps
merge ``drain_ready``                       in    445 ps        403 ps                 -25 ps       -4 ps
merge ``scan_in*`` (functional mode)        in    575 ps        526 ps                 -25 ps       -3 ps
merge ``scan_out*`` (functional mode)       out   410 ps        339 ps                 -25 ps       47 ps
==========================================  ====  ============  =====================  ===========  ===============

The worst built figures are those of the final layouts built at ``cf904c4`` (partitions and slice on the previous
budgets; flat timing in all four sessions, final netlists with extracted parasitics, run "rederive"), setup at SS and
hold the earliest at SS or FF over every placement, from which the budgets were set. In the shift mode the
partitions' ports have about 5 ns for setup and their scan and drain ports about 6.4 ns (halfway between the
slice's 3,000 ps at its own ports plus the wire, and the partition's limit within the 10 ns period), by the rule on
the shift mode's flat timing of the release-1.1 layouts. Each functional port group keeps its functional hold
budget there, and the scan ports have -15 ps (lane, and merge inputs) and -30 ps (merge outputs).

For an output the hold budget is the least delay that the wire outside adds before the capturing register, so a
more negative figure asks the partition to hold its output longer after the clock. For an input it is the earliest
arrival that the partition may assume. ``drain_ready`` takes the slice's own budget at its port and the wire to the
merge, so its figure barely moves between layouts (398 ps in the release-1.0 and pin-bands layouts, 403 ps now).

Flat timing on the final layouts must show that each budget holds in every placement. The tables below are
generated from flat timing by ``make bus-tables``; a budget that does not hold is a listed miss.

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
``test_mode`` high both reset synchronizers are bypassed and the pins reach the logic directly, but for the APB
bridge, which takes ``rst_n`` through a two-flop synchronizer in every mode. ``pclk`` must run while either reset is
low.

Scan
----

The slice has 29 chains, numbered as in the interface page under Slice ports: five in each lane, six in the merge, two
in the top's ``clk`` domain and one in its ``pclk`` domain. As stitched, the top's ``clk`` chains hold 894 and 955
flops (the second one the flush stations) and its ``pclk`` chain 73. In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
``rst_n`` and ``presetn`` are held high.
All flops but those inside the reset synchronizers and the first stage of each two-flop synchronizer are on chains. The clock gates that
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

* the partition port budgets above only as far as they rest on one slice layout: each is set by the plan's
  segment-sharing rule from flat timing of a finished layout (the worst outside figure of each group over the
  four placements and the limit that the partition's own path accepts), and flat timing of each later layout
  shows whether every line still holds
* the SRAM timing figures, because the SRAM models have typical timing only, and every figure that rests on them
* the IR figures, which hold for the assumed bump map only
* the power figures, from the sustained workload's activity and the SRAMs' Liberty figures
