Tislit-GRD plan
===============

Tislit-GRD is one gridder slice of the imaging ASIC. It takes visibilities on a valid/ready link at its west edge,
spreads each one over an 8 x 8 footprint of a 32 x 32 subtile using a w-plane kernel, and drains each finished
subtile to the FFT from its east edge. The chip carries eight such slices. We build
it in ASAP7 for 1.1 GHz at the slow corner, as three levels: a gridding lane that is hardened once and placed four
times, a merge partition, and the slice top that holds the rest.

What is seen at the ports and registers is fixed in the Tislit-GRD interface page. This page explains how the slice
is built to meet it and derives the main sizes and margins. The cell counts, areas and delays below are planned
figures or estimates. The first synthesis and the first layouts replace them.

Levels
------

================  ===============  ================================  =============  ========================
Level             Module           Instances                         Planned cells  SRAMs
================  ===============  ================================  =============  ========================
lane partition    ``grd_lane``     ``u_lane0`` to ``u_lane3``,       23,000 each    4 x ``fakeram_256x64``
                                   west to east
merge partition   ``grd_merge``    ``u_merge``                       19,000         8 x ``fakeram_256x64``
slice top         ``grd_slice``    top                               11,000 own     4 x ``fakeram7_256x256``
================  ===============  ================================  =============  ========================

That is about 122,000 cells and 28 SRAMs in the slice. The sizing parameter is ``TAPS``, the number of kernel taps
that one lane applies per cycle. We plan for two. One or three can be chosen after the first synthesis, and the
throughput then scales in proportion, since a visibility takes 64 / ``TAPS`` cycles (rounded up).

Data flow
---------

We follow one run through the slice. Say the link delivers four visibilities at cell (u, v) = (10, 20) on w-plane 3,
the last one with end of run set.

Input stage and dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage takes ``vis_valid`` and ``vis_data`` into a port register and drives ``vis_ready`` from a register.
Because ready is registered, the stage needs a second entry to catch the word that arrives in the cycle ready falls,
and it holds two words. The dispatcher looks at the word at the head. On the first visibility of a piece it picks a
lane in one cycle by the lane choice rules of the interface page and registers the choice together with the word in
the dispatch register. That register drives the visibility broadcast (``vin_``) to all four lanes, with one valid
wire per lane. A visibility reaches any lane input register one cycle after dispatch.

Runs are cut into pieces of at most seven visibilities, and our run of four is a single piece. With the first
visibility of a piece the lane receives the slot to use, the grid buffer of the subtile and a refill mark if the
piece started a fill. Later visibilities follow to the same lane. Each waits for a queue credit there, because a lane
queues at most eight visibilities and returns a credit (``vin_credit``) as each leaves its queue.

The top keeps a slot directory: which plane each of the eight lane slots holds, whether it is being filled, and how
many queued or active pieces use it. The count rises at dispatch and falls on the lane's ``vin_release`` pulse after
the piece's last tap read, and a slot is only refilled at zero. In our example, if ``u_lane2`` already holds plane 3
in slot 1, the piece goes there and reads slot 1 directly. If no lane holds plane 3, the dispatcher picks a lane with
a free slot and starts a fill, and the piece carries a refill mark.

Rule 2 of the lane choice deserves a note. Traffic on one plane from a cold start fills one lane, then the next, and
without rule 2 it settles on the lanes that already hold the plane, because one of them nearly always has a credit.
The fourth lane would stay unused and a quarter of the throughput lost. Rule 2 sends the piece to an idle lane with a
fill when all the holding lanes are busy.

Plane store and fills
~~~~~~~~~~~~~~~~~~~~~

The eight planes (1,024 taps of 24 bits each) are held in four ``fakeram7_256x256`` SRAMs behind
``grd_sram_256x256``, two planes to an SRAM and eight taps to a 256-bit word. A fill reads one word every other cycle
and sends four taps (96 bits) per cycle on the fill bus, and a plane takes 256 beats. A piece that misses therefore
reaches its first drain beat 259 cycles later than one that hits: the fill's 256 beats and three cycles of latency. APB accesses use the SRAM cycles between fill reads, and an APB read does not delay a fill. Plane writes are
only accepted while the slice is idle, and a write cannot meet a fill. A piece uses the plane as it was stored when
the piece was dispatched.

Lane
~~~~

A lane holds two plane slots in four ``fakeram_256x64`` SRAMs. Slot 0 uses SRAMs 0 and 1 and slot 1 uses SRAMs 2 and
3. Fill beat b writes taps 4b and 4b + 1 into the first SRAM of the slot and taps 4b + 2 and 4b + 3 into the second,
both at address b. One slot can therefore be filled while the other is read. A refill mark makes the lane treat the
slot as empty until the last fill beat is written. The own test ``tests/lane_rules_tb.sv`` checks under traffic that
no tap read hits a slot under fill.

Gridding reads one 64-bit word (two taps) per cycle, alternating between the two SRAMs of the slot. The taps are
registered as they leave the SRAM, multiplied by the sample in two stages (a 16 x 12 complex multiply), rounded with
``q = (p + 4096) >> 13`` and added into two of the 64 accumulator cells. The accumulators are 18-bit complex flops
(2,304 in all). Within one visibility no cell is touched twice, and the next visibility touches a given cell 32
cycles later, so the multiply-add needs no forwarding. A visibility takes 32 cycles.

At the end of a piece the lane flushes its subgrid, one row of eight cells (288 bits) every two cycles, and clears
each row as it goes. It requests the flush (``flush_req``) early enough that the grant comes back before the first
row is final. It starts the next piece's tap reads in the cycle the flush starts. The 16 flush cycles are then
hidden, and a piece of n visibilities takes 32n cycles. The flush runs at twice the speed of the gridding (row i is
flushed in cycle 2i and first touched by the next piece in cycle 4i), and it stays ahead of the new writes. A lane
that is not granted waits, and its next piece waits with it.

Merge
~~~~~

The four flush ports arrive at the west edge of ``u_merge`` and are registered there. One lane is granted at a time,
in round-robin order. The grid is two buffers of 32 x 32 cells, 32-bit complex, banked by column in eight
``fakeram_256x64`` SRAMs. Bank b holds the columns with column mod 8 = b, and a footprint row of eight cells hits
each bank once. A bank reads in one cycle and writes the sum in the next. A flush row every two cycles therefore
keeps all eight banks fully busy for the 16 cycles of a flush, and no read can pass a pending write.

Each bank word has a cleared bit (2 buffers x 128 words x 8 banks = 2,048 flops). The first add into a cleared word
ignores the read data and writes the flushed value, and no SRAM clear is needed. The drain is reads alone, one
512-bit beat per cycle in the cycles that flushes leave free, and it sends zero for a word whose cleared bit is still
set. Without that, a grid cell that no piece of the subtile touched would leave with whatever an older subtile left
in the SRAM. When the last beat of a buffer has been read, all of that buffer's cleared bits are set again.

``drain_ready`` is the one partition input that is used before a register, because a registered ``drain_valid``
must hold in the same cycle that the FFT side refuses a beat. It selects only whether the 514 output register flops
hold, and whether the skid entry is kept, and synthesis leaves those flops ungated so that it never reaches a clock
gate's enable. Behind the output register a skid entry and one queue entry give the three places that reads in
flight need at one beat per cycle.

Subtile order
~~~~~~~~~~~~~

The dispatcher gives each piece the buffer of its subtile, alternating at each end of subtile, and counts the pieces.
With the last visibility of a subtile it sends the buffer and the count on ``tile_close``. The merge keeps a pointer
to the older buffer and drains only that one, once all of its pieces have been added. This matters because a short
subtile on an idle lane can complete before a long one that arrived earlier, and the drain link carries no subtile
identity. When a drain ends, the merge returns ``tile_free`` and the first piece of the next subtile that needs that
buffer may be dispatched.

Arithmetic margins
------------------

Accumulator width
~~~~~~~~~~~~~~~~~

A tap product is 29 bits and is rounded to at most 16,384 in magnitude. The worst case is a sample of
-32,768 - j32,768 on a tap of -2,048 - j2,048, whose imaginary product is 2 x 2^26 = 2^27 and rounds to
16,384. The 18-bit accumulator holds -131,072 to 131,071. Seven such products sum to 114,688 and fit. Eight sum to
131,072 and wrap, which is why the dispatcher cuts runs into pieces of at most seven. The merge adds pieces into
32-bit cells, and a subtile can hold at most 65,535 pieces (the width of ``tile_close_count``), which keeps the grid
far from overflow.

Multiply-add depth
~~~~~~~~~~~~~~~~~~

Let D be the number of cycles from a tap read to the accumulator update, counted so that a tap read in cycle c
updates the accumulator at the clock edge that ends cycle c + D. The last tap read of row i of a visibility is in
cycle 4i + 3. The flush copies row i at the edge that ends cycle 32 + 2i and must see the update, so 4i + 3 + D < 32
+ 2i. Row 7 is the tightest case: 31 + D < 46, which gives D at most 14 at ``TAPS`` = 2. The planned pipeline (read
data register, two multiply stages, then round and accumulate) has D = 4, or 5 if the round needs a stage of its own,
which leaves at least nine cycles of margin. A deeper pipeline than 14 would add its excess to each piece.

Throughput
----------

The customer's rate, with runs of four and no plane misses, is 16 visibilities per 144 cycles, which is 111.11 per
1,000 cycles, about 122 M/s at 1.1 GHz. The sustained workload must report at least that figure.

With the flush hidden behind the next piece, a lane spends 4 x 32 = 128 cycles on a piece of four visibilities. Four
lanes in parallel take 16 visibilities per 128 cycles:

======================================  ====================  ===================
Figure                                  Planned               Required
======================================  ====================  ===================
lane cycles per piece of four           128                   144
visibilities per 1,000 cycles           125                   111.11
visibilities per second at 1.1 GHz      137 M                 122 M
======================================  ====================  ===================

The merge must keep up, and for short subtiles the two grid buffers limit it more than the bank time does. A flush
holds all eight banks for 16 cycles. The merge grants the next waiting lane only once the last row of the current
flush has reached its input register. The rows of ``u_lane0`` to ``u_lane2`` pass the two flush stations on the way,
so a grant to one of those lanes is followed by the next one 22 cycles later, and a grant to ``u_lane3`` 20 cycles
later. The drain can use the six or four cycles in between. A subtile drains in 128 beats, one bank read in each
cycle that no flush row uses. Counting bank time alone, at up to 22 cycles a flush, a subtile of V visibilities
needs 5.5V + 128 cycles of the 9V that the required rate allows, which would hold from V = 37. That count leaves out
the wait for a free buffer.

A grid buffer is held from the first piece of its subtile until its last drain beat, and there are two, so two
subtiles pass in the time that one buffer takes to go round. We count one round with pieces of four on one plane,
from the cycle in which the last drain beat of the buffer's previous subtile is read.

1. The merge sends ``tile_free`` in the next cycle, the dispatcher registers it and clears the buffer's busy flag,
   and the first piece of the next subtile is dispatched 3 cycles after the last beat. We call that cycle D.
2. Pieces are dispatched one word a cycle, piece j in cycle D + 4j, to the lanes in turn, starting from lane s. A
   piece starts in its lane 3 cycles after its dispatch, grids for 4 x 32 = 128 cycles and starts its flush with its
   last tap read, so the first piece flushes in cycle D + 131.
3. The first four pieces are ready to flush within 12 cycles of each other. The merge grants them in the order of
   dispatch, because both pointers go round the lanes in the same order, and each grant follows the one before by 22
   cycles, or by 20 when the one before went to ``u_lane3``. A lane that waits for its grant holds its next piece
   too, so the lanes keep that offset. The piece in round r and grant position m therefore flushes in cycle
   D + 131 + 128r + 20m + 2a, where a is the number of pieces ahead of it in its round that are on ``u_lane0`` to
   ``u_lane2``.
4. The last row of a flush that starts in cycle F leaves the lane in F + 16. From ``u_lane3`` it is registered at the
   merge input in F + 17, read in F + 18 and written in F + 19. From the other lanes the stations add two cycles and
   it is written in F + 21. The piece count and the complete flag take two more cycles, so the drain can start in
   F + 21 after a piece on ``u_lane3`` and in F + 23 after a piece on any other lane.
5. The drain shares the banks with the flushes of the subtile in the other buffer, whose pieces wait behind ours in
   the lanes. While all four lanes grid, each flushes once in 128 cycles, which takes 64 bank cycles of every 128
   and leaves 64 for the drain. The 128 beats then take 256 cycles. From eight pieces a subtile, the lanes stay busy
   for the whole drain.

For P = V / 4 pieces the last piece has r = (P - 1) div 4 and m = (P - 1) mod 4. It flushes after the m pieces ahead
of it in round r, which are on lanes s to s + m - 1 (mod 4), and it is on lane s + m itself. Let e be the number of
these m + 1 lanes that are not ``u_lane3``. The round takes

    R = 3 + 131 + 128r + 20m + 21 + 256 - 1 + 2e = 410 + 128r + 20m + 2e cycles.

The starting lane s moves on by P mod 4 lanes with every subtile, so it differs from round to round, and we take the
worst case over s. For m up to 2 the m + 1 lanes can all avoid ``u_lane3`` (from s = 0, for example), and then
e = m + 1. For m = 3 they are all four lanes whatever s is, and e = 3.

The lanes need 2 x 128P / 4 = 64P cycles for the same two subtiles, and the longer of the two sets the rate of
2V visibilities per round. The required rate allows 2V x 144 / 16 = 18V cycles.

======  ======  =======  =========  ================  ===========================
V       Pieces  Round R  Lanes 64P  Per 1,000 cycles  Measured
======  ======  =======  =========  ================  ===========================
32      8       604      512        106.0
36      9       668      576        107.8             107.9, run ``subtile_36``
40      10      690      640        115.9             115.9, run ``subtile_40``
64      16      860      1,024      125.0             125.0, run ``workload``
======  ======  =======  =========  ================  ===========================

The required rate therefore holds from 40 visibilities a subtile, ten runs of four, with 30 cycles to spare in the
720 allowed. At 40 the two buffers start two lanes apart, and one of them always starts on ``u_lane0`` or ``u_lane1``
and reaches the worst case, which the run confirms at 690 cycles a round. At 36 the worst round is 20 cycles longer
than the 648 allowed. Nine pieces move s on by one lane with every subtile, and a round whose last piece is on
``u_lane3`` takes 666 cycles. The run averages 667 cycles a round, which gives 107.9. Above 40 the round grows by 128
cycles for four more pieces, while the allowance grows by 288, and from 48 visibilities the lanes set the rate at the
planned 125 per 1,000 cycles. Below eight pieces the lanes run dry during the drain and fewer flushes fall into it,
but the round is still too long. With seven pieces (28 visibilities) the drain can start at D + 326 in the worst case
and loses 16 cycles to each of the other subtile's seven flushes, so the round takes 3 + 326 + 240 - 1 = 568 cycles,
which is 98.6 per 1,000 cycles. Shorter subtiles do not reach the customer's rate (Tislit-GRD design review, row
R14), and the sustained workload uses subtiles of 64.

Latencies
---------

==================================================  =====  ======  ==============================================
Path                                                Bound  Plan    Stages
==================================================  =====  ======  ==============================================
``vis_*`` port to ``u_lane3`` input register        4      3       port register, dispatch register, lane input
                                                                   register
``u_lane0`` flush output to merge input register    3      3       lane output register, split station, join
                                                                   station, merge input register
==================================================  =====  ======  ==============================================

Both are in cycles of ``clk`` and hold without contention. The flush path spends its two spare cycles on the flush
stations (see Flush stations). Both latencies are measured by ``tests/latency_tb.sv``. On the gate netlists every
flop starts at a random value, the reset synchronizers too, so the flush check counts rows on each side only from
the first cycle in which that side's ``rst_n`` is high after having been low: before its reset first arrives, the
merge may read ``rst_n`` high and take a station's power-up value, which the reset then clears. The check also fails
when a row that ``u_lane0`` sent never reaches the merge.

Clocks and resets
-----------------

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` runs at 1.1 GHz (0.909 ns) and clocks everything but the APB bridge. ``pclk`` runs at 100 MHz, asynchronous
to ``clk``, and clocks only the bridge. There are two modes. In ``func`` both clocks run at their rates. In ``shift``
both run at 100 MHz with ``scan_en`` and ``test_mode`` held at 1.

APB accesses cross to ``clk`` through a four-phase request and acknowledge with the address and data held stable.
The request and the acknowledge each cross through a ``grd_sync2``. Its two stages have no reset, so a level that is
held across a reset is seen as it is, and the register file ignores a request that is already high when it leaves
reset until the request drops. All registers, ``CTRL.enable`` included, live in the ``clk`` domain,
and a plane write is accepted or refused there from that domain's enable and idle state. ``presetn`` alone therefore
does not touch the data path.

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge near the middle of the slice (about x = 364 um, over the channel between ``u_lane1``
and ``u_lane2``). Each partition has its ``clk`` pin on its west edge and builds its own tree, and the SRAMs of a
partition hang on that tree through a buffer of their own beside their clock pin. The first trees came out at a mean
insertion delay of 211 ps (lane) and 254 ps (merge) at SS, against a first target of 150 ps. These measured delays
are now the targets, because the top balances against them rather than against a fixed number.

The top builds its own tree for its registers only. A spine of buffers runs along the north strip from the clock
port, one buffer in each partition's west channel, and a buffer beside each partition's clock pin takes its clock
from the spine. Delay buffers are then added ahead of the register tree and ahead of each feed until the top's
registers and every partition's registers (pin arrival plus the partition's mean insertion delay from its final
layout) arrive together. The merge, farthest from the port, sets the common arrival of about 400 ps at SS. At a
partition crossing the launching and capturing registers are then in step, and we allow 30 ps of skew between them
in the port budgets.

There are no clock gates in the RTL. Synthesis turns register enables into ``ICGx1_ASAP7_75t_R`` gates (Yosys
``clockgate``), and their test enable is tied to ``scan_en`` to keep all registers clocked during shift. Wide
registers that share one enable, such as a flush row or a drain beat, then share one gate.

Resets
~~~~~~

``rst_n`` is synchronized once in the top by ``grd_reset_sync``, which asserts at once and releases after two ``clk``
edges. From there the synchronous reset passes through two register stages in the top to each partition's
``rst_n`` pin, and the partition registers it once more. The top's own logic takes it through three stages.
All parts of the slice therefore leave reset in the same cycle. ``presetn`` has a separate ``grd_reset_sync``
in the ``pclk`` domain. The APB bridge catches ``rst_n`` in a ``grd_reset_sync`` of its own in ``pclk``, which holds
even a short pulse until ``pclk`` has seen it, and its state takes that output only through a ``grd_sync2``, because
the assertion is asynchronous to ``pclk``. The minimum length of each reset and what each does alone are given in the interface page,
under Resets.

With ``test_mode`` high the reset synchronizers are bypassed and the reset pins drive the logic directly, to give
scan control of reset. The bridge's ``grd_sync2`` on ``rst_n`` stays in the path.

Scan
~~~~

All flops but those inside the reset synchronizers and the first stage of each ``grd_sync2`` are scan flops. The
reset synchronizers stay off the chains because the asynchronous-reset cells they need have no scan version in ASAP7,
and a chain must not end on a synchronizer's first stage. Chains are stitched by location within one level
and one clock domain:

============  =======  =====================  ===========================
Level         Chains   Planned flops          Flops per chain (estimate)
============  =======  =====================  ===========================
lane          5        3,600                  720
merge         6        4,200                  700
top, clk      2        1,850                  925
top, pclk     1        150                    150
============  =======  =====================  ===========================

That gives 29 chains at the slice ports (numbered in the interface page, under Slice ports), each under 1,000 flops.
The top's ``clk`` chains carry the 954 flops of the flush stations, and were stitched at 924 and 925 flops. A load at
100 MHz takes about 9.3 us.

Floorplan
---------

The slice is a strip about 683 x 135 um between the X-engine array to the north and the memory-controller row to the
south, which fix its height. It is laid out west to east in the order of the data flow:

============================  ==========  ===================================================================
Region                        Width (um)  Contents
============================  ==========  ===================================================================
top                           165         ``vis_*`` and ``apb_*`` ports, input stage, APB bridge, plane store
                                          along the south edge, dispatcher and fill engine at the east side
``u_lane0`` to ``u_lane3``    84 each     lane partitions, R0
channels                      12 each     between neighbouring partitions (four), repeaters, hold buffers
                                          and clock buffers of the top
``u_merge``                   126         merge partition, R0
east port strip               8           ``drain_*`` port buffers
============================  ==========  ===================================================================

The partitions are 129.6 um tall (480 rows of 0.27 um), which leaves 2.7 um at the north and south edges for the
top's edge rows and its north clock entry. The top region and ``u_lane0`` abut without a channel, since the area on
the top's side is top-level area anyway.

As built, the slice is 710 um wide, because the lane came out 85.6 um and the merge 136.4 um wide, and a 12 um
channel also separates the top region from ``u_lane0``. The top's own logic stands in the band north of the plane
store, about 163 x 49 um. Global placement is fenced to that band, which keeps the dispatcher's lane choice compact
(a fence over the whole west end let it wrap round an SRAM and lose 277 ps). The partitions' scan chains have their
ports on the north edge above their partition, and the top's own chains on the west edge. The visibility link
enters the north edge just west of ``u_lane0``, above the dispatcher, because the head word feeds the lane choice in
the next cycle. From the west edge its wires alone took about 150 ps of that cycle. The two registers that take the
merge's buffer-free outputs are fixed in the north strip over the channel between ``u_lane1`` and ``u_lane2``, midway
between the merge and the dispatcher. The merge drives those outputs about 520 ps after the clock edge (from its
timing view), so 400 um of wire in the same cycle missed by 154 ps at global route; midway, each cycle carries half.

Partition widths
~~~~~~~~~~~~~~~~

Utilization is counted as standard-cell plus macro area over core area. We estimate cell area from the flop count and
a typical mix. After scan insertion each flop is an ``SDFHx1`` (0.365 um^2). The rest are mostly adder and multiplier
cells (``FAx1`` 0.204 um^2, ``XOR2xp5`` 0.131 um^2), simple gates (``NAND2xp5`` 0.058 um^2, ``AOI21xp5`` 0.073 um^2,
``INVx1`` 0.044 um^2) and buffers (``BUFx2`` 0.073 um^2, ``BUFx4`` 0.102 um^2), and we take 0.09 um^2 on average for
them. A ``fakeram_256x64`` is 16.72 x 42.0 um (702 um^2).

===================================  ==========================  ==========================
Item                                 Lane                        Merge
===================================  ==========================  ==========================
planned cells                        23,000                      19,000
planned flops                        3,600 (16%)                 4,200 (22%)
flop area                            1,314 um^2                  1,533 um^2
other cells, 0.09 um^2 each          1,746 um^2                  1,332 um^2
standard-cell area                   3,060 um^2                  2,865 um^2
SRAM area                            4 x 702 = 2,809 um^2        8 x 702 = 5,618 um^2
starting utilization                 54%                         52%
core area                            10,868 um^2                 16,313 um^2
width at 129.6 um                    84 um                       126 um
===================================  ==========================  ==========================

The lane flops are mainly the 2,304 accumulator flops, the eight-entry queue (about 400), the flush output register
(305) and the input registers of ``vin_`` and ``fill_`` (about 160). The merge flops are mainly the 2,048 cleared
bits, the four flush input registers (1,220) and the drain output (514). The average cell area is 0.133 um^2 in the
lane and 0.151 um^2 in the merge.

The top region is set by its SRAMs, not by its logic. Four ``fakeram7_256x256`` (33.25 x 84.0 um) in a row along the
south edge take 133 um, and an 8 um pin channel at the west side of each, where their pins are, brings the row to
165 um. The 11,000 cells of the top (about 1,350 um^2 at 0.123 um^2 each, with 12% flops) sit in the 45 um band north of
the SRAMs at a low density, which leaves room for the port buffers and the dispatcher's wide muxes.

The slice length is then 165 + 4 x 84 + 4 x 12 + 126 + 8 = 683 um. All of these are planned outlines. The first
floorplan (run record placement) sized the lane at 85.6 um and the merge at 136.4 um from their synthesized areas
with scan flops, which makes the slice 710 um long. The budgets below were derived for the planned positions.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

In a lane the four SRAMs sit in the west half as two columns of two, 84 um tall together. Their pins are on their
west edge on M4. The west column is mirrored and flush with the lane's west edge and the east column is not, so both
pin edges face a 15 um logic channel between the columns.
The accumulators sit in the east half beside the flush pins, and the ``vin_`` and ``fill_`` pins are on the west
edge. In the merge the eight banks sit in two rows of four along the north and south edges, each with its adder
beside its pins, the flush input registers at the west edge and the drain registers at the east edge. A macro is
placed flush with a core edge wherever a row would otherwise be cut short.

The merge west edge carries the four flush ports, 4 x 305 = 1,220 pins. On M4 alone at two tracks per pin (0.096 um)
that would take 117 um of the 129.6 um edge, which is too tight, so the pin placer spreads them over M4 and M6. The lane edges are easy: 305 flush pins on
the east edge take 29 um of M4, and about 160 input pins on the west edge take 16 um.

Layers and bus plan
-------------------

=========  ============================================  ===============================================
Level      Signal layers                                 Supply
=========  ============================================  ===============================================
lane       M2 to M5                                      M1 and M2 rails, M5 straps (the supply pins)
merge      M2 to M6                                      M1 and M2 rails, M5 and M6 straps
slice      M2 to M7, and M6 and M7 over the partitions   M8 and M9 mesh, stacked down to the partitions'
                                                         straps
=========  ============================================  ===============================================

Lanes stop at M5, and M6 (horizontal) and M7 over the lanes belong to the slice. The long buses run east and west on
M6 over the lanes and drop to partition pins in the channels. No lane carries a feedthrough, and the shared lane
abstract therefore does not depend on where it is placed. Repeaters, hold buffers and stations can only go in the
channels and in the top region.

================  ===================================  =========================================  ====================
Bus               Wires over the lanes                 Path                                       Stations
================  ===================================  =========================================  ====================
visibility        51 shared, 4 valids, 12 returns      dispatch register, M6 over the lanes,      none
broadcast         (credits and releases)               drop to each lane's west pins
fill bus          105 shared, 4 valids                 fill register, M6 over the lanes, drop     none
                                                       to each lane's west pins
flush k, k < 3    161 (144 data, 15 header, request,   lane k east pins, split station in the     split and join, one
                  grant)                               channel east of lane k, M6 over lanes      cycle each
                                                       k + 1 to 3, join station in the channel
                                                       west of the merge, merge west pins
flush 3           305 (288 data, header, request,      lane 3 east pins, 12 um of channel,        none
                  grant, valid)                        merge west pins
tile              20                                   dispatcher to merge west pins, M6 over     none
                                                       all four lanes
================  ===================================  =========================================  ====================

Flush stations
~~~~~~~~~~~~~~

A lane sends a row every other cycle and holds its flush outputs in the cycle after ``flush_valid``. The flush buses
of ``u_lane0`` to ``u_lane2`` therefore carry each row in two halves over 161 wires instead of 305. The split
station (``grd_flush_split``) stands in the channel east of its lane. In the cycle of ``flush_valid`` it registers
the valid, the header (row, origin and buffer) and cells 0 to 3 of the row, and in the next cycle cells 4 to 7. The
join station (``grd_flush_join``) stands in the channel west of the merge. It registers the first half with the
valid and header, and drives the merge's flush inputs from that register and from the second half on the bus, so
that the merge's input register takes the whole row one cycle later. The requests and grants keep their direct
wires. ``u_lane3`` is 12 um from the merge and keeps its direct bus.

For a row that leaves ``u_lane0`` in cycle t, the split station holds the first half in t + 1, the join station
holds it in t + 2 while the split station holds the second half, and the merge input register holds the row in
t + 3. The flush path of ``u_lane0`` is therefore 3 cycles, at its bound. Nothing else changes at the merge. It
grants the next lane once row 7 of the current flush is in its input register, so a flush from ``u_lane0`` to
``u_lane2`` now keeps the merge two cycles longer, 22 cycles from one grant to the next instead of 20. The close of a subtile is counted in pieces, not
timed, so the later rows cannot be overtaken by ``tile_close``. The stations have no reset. A lane holds
``flush_valid`` low from its first cycle of reset, so the split station's valid is low from the second cycle and the
join station's from the third, within the four cycles of the shortest ``rst_n``, while the merge takes no row in
reset. All station registers are scan flops on the top's own chains.

Track supply and demand
~~~~~~~~~~~~~~~~~~~~~~~

The first full pass routed the buses as planned above but without stations, and its global route ended with 12,418
overflows, 11,603 of them on M6, all over ``u_lane2``, ``u_lane3`` and the two channels east of ``u_lane2`` (run
clean-rebuild, congestion map in ``runs/slice_congestion.png``). The M6 tracks themselves are there. Over each lane
1,982 of the 2,025 M6 tracks are free from end to end, since the stacks from M8 to the lanes' M5 straps are only two
cuts square and block 43 tracks. The global router sees much less. Where the layer below is obstructed by a macro, it
halves the capacity of a layer whose via is about as wide as its pitch, to leave room for wide vias (OpenROAD's
global router, transition layers). The lane's abstract obstructs M5 over its whole area, so each 0.57 um gcell over
a lane offers 3 of its 9 M6 tracks at the slice's layer adjustment of 0.1 (9 halved to 4, less 10%, both rounded
down), which is 681 across the lane's 129.6 um. Against that, the flush buses of ``u_lane0`` to ``u_lane2`` with the
tile bus needed 938 over ``u_lane3`` (138%) and 795 over ``u_lane2`` (117%). The earlier estimate of 65% had counted
the real tracks.

Global routing decides where the repeaters go, so its capacity is the supply that the plan must respect. The
stations halve the three long flush buses, which brings the demand to 506 over ``u_lane3`` (74%) and 537 over
``u_lane2`` (79%), counted from the floorplan with the stations in their channels. Feedthroughs in the lane abstract were the other way to relieve ``u_lane3``. Two flush buses would
have to pass through each lane, 608 more pins on its west edge, where the SRAM column leaves 42 um free, which would
have meant a new lane floorplan. The tables below are generated from the routed slice by ``scripts/bus_tracks.py``.

The first layout with the stations shows what the tables leave out. Its global route had no overflow, but it took
part of its supply in the 5 um strip north of the partitions: of the nets across the middle of ``u_lane3``, 143 ran
there on M2 and M4, whose resistance is two to four times M6's, and the stations' wires missed their segment by up
to 314 ps (run flush-stations). The repairs had also legalized 378 repeaters into the strip, where the wire
stages cost 100 to 230 ps. The strip over each partition therefore has no rows, and M2 and M4 are obstructed there,
so that the buses stay on M6 and M7 and their repeaters stand in the channels. Over the channels the strip keeps
its rows for the clock spine and the channels' own cells. The partitions stand on the south edge, so there is no
strip below them. A split station is fenced to the height of its lane's flush pins (48 to 77 um) and 20 um either
side, so that its wires leave from the middle of the lanes, and the join stations keep the whole height of the
merge's channel.

A crossing's repeaters stand in the channels at the height of the lanes' west pins (50 to 86 um), while its free M6
track over the lane can lie up to 70 um higher, so each segment climbs in the channel at both ends. On M3
(36 ohm/um) such a climb made a segment of release 1.1 end at 449 ps of slew, against 320 ps allowed and the
288 ps that the route stage aims at to leave room for another route. The route and ECO stages therefore take 90%
of M3 away in the channels between the partitions, so that the climbs run on M5 and M7 (19 and 12.5 ohm/um), and
every repeater that drives a net over 60 um is at least a ``BUFx12f``, sized once the repeaters are legalized into
the channels. With both, no crossing repeater of the crossings-b layout was over 288 ps on the route stage's own
extraction (crossings record).

The halving stayed when the slice's adjustment went to 0.0: 4 of the 9 tracks in a gcell over a lane, 908 across
it, of which release-1.1b's global route used 56% over ``u_lane2`` and ``u_lane3``. Where the buses stand closest,
at the height of the pins, that was not enough: 70 crossings of ``u_lane2`` had guides in the north strip, and one
segment detoured there ended at 539.6 ps. The slice therefore reads the lane's abstract without its M5 obstruction
and obstructs M5 over each lane itself, with a routing obstruction of its own made ahead of the power grid. Both
routers keep off the lane's M5 as before, and the global router counts all of M6: 2,022 tracks across a lane, 25%
of them used over ``u_lane2``, one crossing of each lane with a guide in the strip, and no crossing repeater over
288 ps on the route stage's extraction (run m6-supply). The lane's own abstract keeps its obstruction, for
sign-off and for integration.

.. include:: bus_tracks.rst

Segment delays
~~~~~~~~~~~~~~

Each segment is one cycle from register to register. A bus over the lanes can only be repeated in the channels, and
we plan one ``BUFx12f`` per channel, every 96 um. With the kit's wire model for M6 (11.9 ohm/um, 0.176 fF/um) a stage
costs about 45 ps of buffer and 12 ps of wire at SS, which makes about 0.6 ps/um for repeated M6. An ``SDFHx1``
launches in about 95 ps at SS. The longest segments are:

=========================================  ==========  =====================  ===================
Segment                                    Length      Estimated arrival      Margin to 0.909 ns
=========================================  ==========  =====================  ===================
dispatch register to ``u_lane3``           385 um      95 + 231 = 326 ps      about 490 ps
``u_lane0`` split station to join station  295 um      95 + 177 = 272 ps      about 545 ps
``u_lane0`` split station to merge input   340 um      95 + 204 = 299 ps      about 520 ps
(cells 4 to 7)
``u_lane0`` request to merge register      345 um      lane's 400 ps share    about 210 ps
                                                       + 207 = 607 ps
merge grant register to ``u_lane0``        345 um      merge's 200 ps share   about 410 ps
                                                       + 207 = 407 ps
dispatcher to ``u_merge`` (tile)           482 um      95 + 289 = 384 ps      about 430 ps
=========================================  ==========  =====================  ===================

The requests and grants keep their single-cycle wires across the lanes. The merge's grant comes from a register,
but its clock-to-pin time must fit the budget that this segment leaves, and a station on the grant would cost a
cycle of every grant interval. The second half of each station's row runs from the split station straight to the
merge's input register, so the merge's ``flush0`` to ``flush2`` data inputs have two budgets each: cells 0 to 3 come
from the join station a few microns away and take a short setup and a short hold budget, and cells 4 to 7 come
300 um from the split station and take a long setup and a long hold budget.

The margin is what is left after the capturing register's setup (about 35 ps), 27 ps of uncertainty and 30 ps of
skew. The first full pass missed these estimates by far (-101.5 ps on ``u_lane0``'s flush bus), because the global
router's detours around the overflow put 260 ps into single repeater segments. The shortest segments (``u_lane0`` for
``vin_`` and ``fill_``, each lane to its split station and ``u_lane3`` for its flush bus, about 12 um) set the hold
budgets.

Port budgets
~~~~~~~~~~~~

A partition's port budget is the part of a segment's cycle that the partition gives the slice outside its pins.
Because the lane abstract is shared, one budget serves all four placements of each bus. The first budgets were set
before the slice was built, the second followed the built registers and stations, and the third was the worst
outside figure of one finished layout plus about 30 ps of setup and 10 ps of hold margin. That third rule left the
slice only its 30 ps of margin however much slack the segment had, while two routes of the same slice can differ
in their repeaters and detours (release-1.0 record) by more than that.

The budgets now share each segment's slack by a stated rule. For each port group, flat timing of the finished
slice gives two figures over every placement: the worst delay outside the partition, and the budget at which the
partition's own tightest path would have no slack left (the outside delay of each path plus its slack for setup,
minus it for hold). The window between them is the slack of the tightest path through those ports.

* Setup: the budget sits halfway between the two figures, to the nearest 5 ps, so that the slice and the
  partition each keep half of the window.
* Hold: the budget sits halfway too, rounded down to 5 ps, but at least 12 ps below the earliest outside delay.
  Where the window is narrower than 24 ps the partition's hold repair adds the rest inside, which costs a few hold
  buffers, while a slice route can take that much from the outside.
* Shift mode: each functional port group keeps its functional hold budget, since the wires and registers at the
  partition's edge are the same in both modes and the flow repairs hold against the functional constraints only.
  Its setup budget follows the same halfway rule on the shift mode's own figures (10 ns of period, so about 5 ns).
  The scan ports, whose paths only shift in this mode, take both budgets from the rule on the shift mode's figures.
  Release 1.1 still had one catch-all shift budget for most ports, and the merge, whose ``tile_close_`` inputs had
  85 ps in the functional mode and 25 ps in the shift mode, missed shift-mode hold by 9.3 ps at FF on them. The
  functional hold budgets that were lowered to that catch-all then (marked in the constraints) keep their lower
  figure.

``scripts/budget_rule.py`` applies the rule to the budget tables of one or more flat-timing runs (``make
flat-timing`` writes both figures into ``budgets.csv``), and the partitions' constraints quote its output. The
present budgets come from the rederive layouts. The narrowest windows are the lane's flush outputs (setup: 437 ps
outside against a limit of 508, so each side keeps 36 ps), the merge's ``drain_ready`` (43 ps each) and the
merge's far flush bits of port 0 (52 ps each). Flat timing of each new layout checks every budget line and every
segment; the release records give the figures.

The merge's pin order follows the buses. Left to itself, the pin placer spread each flush port over two groups of
pins along the merge's west edge, so that the nets of three join stations crossed in the last micrometres before
the edge, where the slice's detailed router left its metal-spacing markers (keepout record). Each flush port now
keeps one band of the edge: port 2 from 2 to 25 um, port 0 from 25 to 48 um, port 3 from 48 to 78 um, facing the
lane's flush pins (48 to 77 um), and port 1 from 78 to 103 um, with the clock, reset, tile and scan pins above.

Segment slack
~~~~~~~~~~~~~

Flat timing (``make flat-timing``) reads every level's netlist and parasitics, links the slice with its
partitions as logic, and times each segment through the partition pins that it crosses in all four lane
placements. ``make bus-tables`` turns its tables into the one below. A net that crosses a partition pin is one net
there, and OpenSTA keeps only the slice's parasitics of it, so the stub from the pin to the first cell inside the
partition is left out, and only the pins on it load the net. The table holds the crossings-b slice (built with
``051f58a``'s flow from release 1.1's placement, on release 1.1's partitions) with its extracted parasitics, the last
finished slice layout. Every segment meets setup at SS with at least 193.9 ps to spare (``tile_free``) and hold at
FF with at least 18.7 ps (the credit of ``u_lane0``). The rederive layouts had 132 ps and 21 ps, release 1.1's
178.8 ps and 6.4 ps (the release of ``u_lane0``, before the slice's hold repair kept 20 ps after the route), and on
the strip-rebuild layouts one segment missed hold by 1.4 ps.

.. include:: bus_segments.rst

Timing inside the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline stage is budgeted for about 12 to 14 gate levels at SS. The tightest stage is the merge's
read-add-write loop, which must go from SRAM read data through a 32-bit adder and the cleared-bit select to SRAM
write data in one cycle. The SRAM model gives 218 ps clock to read data and 50 ps of write setup, which leaves about
610 ps for the add, the select and the wires. The SRAM model has typical timing only (25 C, 0.7 V), and all SRAM
figures are estimates. SLVT cells are kept for such paths and must stay at or below 35% of cells.

Power plan
----------

Power enters the slice from the chip's bumps, which we take as a 50 um array for each rail over the slice. The
slice's M8 (horizontal) and M9 (vertical) mesh spreads it, and stacked vias carry it down to the partitions' straps:
M5 in the lanes, M5 and M6 in the merge. The M8 straps are 1.9 um wide, five in every 20 um (``VDD`` at 5.0 and
12.2 um, ``VSS`` at 8.2, 15.4 and 19.4 um), and east of the plane store only the first pair of each 20 um carries
stacks down to the partitions and channels, so that the via stacks stay few on M6. The other three straps spread
each bump's current along the strip. With one pair every 20 um the slice dropped 26.3 mV on ``VDD`` at ``u_merge``,
of which an OpenROAD IR model of the floorplan put about 13 mV in M9 between the bump points and the nearest M8
strap of their net and 9 mV in M8. The same model gives 16.0 mV (2.28%) on ``VDD`` and 13.3 mV (1.89%) on ``VSS``
with the added straps. Sign-off measured 16.2 mV (2.32%) on ``VDD`` and 14.3 mV (2.04%) on ``VSS`` on the layout
of the strip-rebuild run, within the slice's 2.4% (maps ``runs/slice_ir_vdd_strip.png`` and
``runs/slice_ir_vss_strip.png``). These figures rest on the SRAMs' typical-only Liberty and are estimates. M9 carries no signals, so its straps are dense: 1.8 um wide with the two nets
alternating every 2.8 um. The deck allows no strap wider than 2 um. Each stack from the M5 straps to M8 is one cut
wide and three cuts high, at a 78 nm cut pitch, so that the cuts on V5, V6 and V7 stand 46 nm apart (the deck wants
45 on V6) and the M6 and M7 landing pads stay within their width limits. pdngen's default 2 x 2 arrays set the cuts
34 nm apart, which gave 2,517 V6 spacing markers at sign-off of the strip-rebuild layout; two rows at the wider pitch
halved the V5 and V6 cuts and gave 2.57% of drop on ``VDD`` at ``u_lane3`` (stack-pitch record). With three rows,
sign-off's IR check on the routed database of a three-cut layout (its ECO stage skipped) measured 16.3 mV (2.33%) on
``VDD`` at ``u_lane3`` and 14.3 mV (2.04%) on ``VSS`` at 222.5 mW (keepout record): within the 2.4%, by 0.07 points.

We take both rails' bumps in rows at 25, 75 and 125 um, with the ``VSS`` columns offset 25 um along the strip, so that
each rail has 42 bumps over the slice. A bump feeds its rail as one point on the nearest M9 strap. With the first grid
(1.6 um straps every 25 um for each net on both M8 and M9, and ``VSS`` rows at 50 and 100 um), the drop was 30 to
50 mV across the whole slice, mostly spreading from each point, 7.7% on ``VSS`` at 219 mW. As a sheet, the mesh then
had about 5 ohm/sq each way; the dense M9 brings it to about 1.3 ohm/sq along the strip's height.

The static IR limit of 3% per rail is shared between the levels, because their drops add:

==============  ==============  ===============================================================
Level           Share           Counted from
==============  ==============  ===============================================================
each partition  0.6%            the stack sites of the slice down to the cells
slice           2.4%            the bumps down to the stack sites and the top's cells
==============  ==============  ===============================================================

The IR run of a partition is fed only at the points where the slice's stacks land, not along the whole length of its
straps. The drop along a strap between two stacks is then counted in the partition's share. That drop scales with the
square of the distance between stacks, because a strap fed at both ends carries a load spread along its length. The
design review put it at about 1.4% with stacks 50 um apart, more than the partition's whole share. At 20 um it is
about (20 / 50)^2 x 1.4% = 0.22%, which leaves about 0.38% for the rails and vias below the straps.

The SRAMs are taken at 2.5 mW for a ``fakeram_256x64`` and 6 mW for a ``fakeram7_256x256``. The SRAMs draw 10 mW in
each lane, 20 mW in the merge and 24 mW in the top. The standard-cell power comes from the activity of the sustained
workload run once the netlists exist. Until then the grid is sized from the strap argument above, and all IR figures
are estimates.

Verification plan
-----------------

The reference model (``model/grd_model.py``) follows the interface page bit for bit. From a visibility stream and a
set of planes it produces the drained subtiles in order and the cycle counts. The slice testbench
(``tb/grd_slice_tb.sv``) is self-checking, written from the interface page by someone other than the RTL's author,
and checks each drained beat against the model. The lanes and the merge are tested where they stand in the slice.

================  =====================================================================================
Run               What it drives and checks
================  =====================================================================================
``directed``      full-scale runs of lengths 1, 7, 8, 9 and 40, a long subtile followed by a one-run subtile
                  (drain order), a third subtile reusing buffer 0 with a small footprint (untouched cells
                  drain as zero), and single-visibility runs back to back on one lane
``random``        random traffic with frequent misses, long runs, more planes than slots, and subtiles that
                  alternate across lanes while the previous subtile is still being gridded
``backpressure``  random stalls on ``vis_valid`` and ``drain_ready``, and drain beats of one subtile on
                  consecutive cycles while ``drain_ready`` is high and no flush runs
``apb``           plane loads and reads, refused writes, unlisted addresses, disable and enable in mid-run,
                  and a plane write right after a disable while a run for that plane arrives
``reset_clk``     ``rst_n`` alone in mid-traffic, and an access in the first cycle after it ends
``reset_apb``     ``presetn`` alone in mid-traffic, and an access in the first cycle after it ends
``reset_min``     both resets at their minimum lengths, alone and together, from a random state and in each
                  cycle of an APB transfer between the clocks, and CTRL, PADDR and refused PDATA writes cut by
                  ``rst_n`` at steps of a third of a ``clk`` cycle through the first two ``pclk`` cycles of their
                  access phase, with CTRL, PADDR and plane 0 tap 0 read back after the reset
``workload``      sustained runs of four in subtiles of 64 visibilities, and runs of four on one plane from a
                  cold start, reporting ``vis_per_kcycle`` and writing the activity for power
================  =====================================================================================

Alongside the testbench we keep a few checks of our own:

==============================  ==================================================================
Check                           What it shows
==============================  ==================================================================
``tests/latency_tb.sv``         both latencies, with probes at the partition ports
``tests/reset_x_tb.v``          a short four-state Icarus run in which no control output is unknown
                                after reset
``tests/lane_rules_tb.sv``      slot readiness at every tap read and the earliest flush start of
                                every row
scan shift simulation           a pattern shifted through each chain of each level
flat timing                     setup and hold across both levels with extracted parasitics, and
                                the slack of each bus segment in all four lane placements
utilization and SLVT share      the placed utilization of each partition and the SLVT fraction
partition IR runs               each partition's drop with sources at the slice's stack sites
==============================  ==================================================================

The sign-off command ``signoff`` judges each level from its configuration (``signoff/grd_lane.toml``,
``signoff/grd_merge.toml`` and ``signoff/grd_slice.toml``). Every run in these tables has been made on the
finished layouts: the sign-off command at each level runs the testbench cases, coverage and mutants, and the own
checks run beside it. The run records in ``runs/`` name the run that gave each figure; the README's table gives the
latest.
