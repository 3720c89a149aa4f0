Tislit-GRD design review
========================

Each row below is a fault in the plan that was shown by working a concrete case through it, with the fix now in
the plan and the interface page, and the test or run that covers it. Rows R10 to R13 came from a second reading of
the fixed plan, rows R15 to R21 from a review of the bus plan's revision after the first full layout pass, rows R22 to R28
from a review of the north strip, the station fences and the port budgets derived from the built positions, and row
R29 from working APB accesses cut by ``rst_n`` through the bridge and the register file.
Runs named ``directed``, ``random`` and so on are runs of the slice testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The grid SRAMs are single-port, so a drain beat that read a word and wrote zero behind it took two bank
       cycles. A subtile drained in 256 cycles at half the link rate, and a subtile of eight runs of four fell to
       83 visibilities per 1,000 cycles.
     - high
     - A cleared bit per bank word (2,048 flops). The first add into a cleared word writes the flushed value, the
       drain is reads alone at one beat per cycle, and a buffer's bits are set again after its last beat.
     - run ``backpressure`` (consecutive drain beats while ``drain_ready`` is high and no flush runs), run
       ``workload`` with its subtile size stated
   * - R2
     - A long subtile on ``u_lane0`` followed by a one-run subtile on ``u_lane1`` let the second buffer complete
       first, and the drain link carries no subtile identity.
     - high
     - The merge drains only the older buffer, by a pointer.
     - run ``directed`` (long subtile, then a one-run subtile, in the model's order)
   * - R3
     - With the enable in the APB domain, a disable in mid-run (or ``presetn`` alone) followed by an enable emptied
       the slot under an open run, which then waited for ever. A plane write checked against a synchronized idle bit
       could also be accepted as a fill of that plane started.
     - high
     - All registers live in the ``clk`` domain behind the handshake, a plane write is accepted or refused there,
       an accepted write empties only the slots that hold its plane, and a disable takes effect at a run boundary.
     - run ``apb`` (disable and enable in mid-run, a plane write right after a disable while a run for that plane
       arrives), run ``reset_apb``
   * - R4
     - A missing run could reach an idle lane before the first fill beat and grid with the old plane. A slot could
       also be refilled while the last visibility of a run still read it, because credits return when a visibility
       leaves the queue.
     - high
     - A refill mark with the piece's first visibility keeps the slot empty until the last fill beat. A release per
       slot after the last tap read lets the top count pieces per slot and refill only at zero.
     - run ``random`` (frequent misses, more planes than slots), and the own test ``lane_rules``, which checks at
       every tap read of every lane that the slot is ready and not being written
   * - R5
     - A lane sees only its own runs and could not tell which subtile a run belonged to. A run of the next subtile
       was flushed into the old buffer after it drained, the other buffer never completed, and the slice deadlocked.
     - medium
     - The grid buffer travels on ``vin_buffer`` with the first visibility of a piece.
     - run ``random`` (subtiles that alternate across lanes while the previous one is still gridded)
   * - R6
     - Products rounded to 18 bits left one bit of growth, so five visibilities of 32,767 on a tap of 2,047 wrapped
       the accumulator, and a model that copied the wrap would not notice.
     - medium
     - Products are rounded by ``(p + 4096) >> 13`` and runs are cut into pieces that the merge adds exactly. The
       piece length is set by R10.
     - run ``directed`` (full-scale runs of lengths 1, 7, 8, 9 and 40 against exact sums in the model)
   * - R7
     - ``vin_``, ``fill_`` and the returns start beside ``u_lane0``, so ``u_lane3`` has the longest path, the
       reverse of ``flush_``. A setup budget taken at ``u_lane0`` was about 160 ps short at ``u_lane3``.
     - medium
     - For each bus and direction the setup budget comes from the farthest placement and the hold budget from the
       nearest.
     - flat timing run, per bus segment in all four placements: setup met on every segment at SS, the hold of
       the returns from ``u_lane0`` and ``u_lane1`` missed by up to 26.9 ps at FF, and the budgets exceeded on
       most inputs (flat-timing record, open)
   * - R8
     - The lane's own IR run fed its M5 straps along their whole length while the slice drew the lane's current at
       the stack sites, so the strap drop between stacks (about 1.4% with M8 straps 50 um apart) was counted at
       neither level.
     - medium
     - M8 straps of each net at most 20 um apart over the partitions, and each partition's IR run fed only at the
       stack sites. The stacks take about 380 M6 tracks over a lane, which is counted in the track use over
       ``u_lane3``.
     - partition IR runs with feed points at the stack sites (``scripts/ir_sources.tcl``): lane 0.52%, merge
       0.32% (signoff-first record); the slice's global route over ``u_lane3`` overflows on M6 (slice-route
       record, open)
   * - R9
     - With a multiply-add depth of 20 cycles the last row was flushed before the last visibility's products
       arrived, and the late writes landed in the cleared row of the next run.
     - low
     - The depth is at most 14 cycles at ``TAPS`` = 2.
     - run ``directed`` (single-visibility runs back to back on one lane)
   * - R10
     - Eight visibilities of -32,768 - j32,768 on a tap of -2,048 - j2,048 give 2^27 in the imaginary product,
       which rounds to 16,384, and eight of them sum to 131,072 and wrap the 18-bit accumulator.
     - high
     - Pieces of at most seven visibilities, whose sum is at most 114,688.
     - run ``directed``
   * - R11
     - The drain sent stale SRAM data for grid cells that a subtile never touched, because the cleared bits were
       only used by the first add.
     - high
     - The drain sends zero for every word whose cleared bit is set.
     - run ``directed`` (a third subtile reusing buffer 0 with a small footprint)
   * - R12
     - Idle was not defined after a disable, so plane writes could be refused until the next enable, or accepted
       while runs already dispatched still read the plane.
     - medium
     - Idle is defined in the interface page (credits home, no slot in use, no fill, dispatcher between runs), and
       a piece uses the plane as stored when it is dispatched.
     - run ``apb``
   * - R13
     - Traffic on one w-plane from a cold start settled on three lanes, because one lane that held the plane always
       had a credit, and a quarter of the throughput was lost.
     - high
     - Lane choice rule 2 sends a piece to an idle lane with a fill when every lane holding the plane is busy.
     - run ``workload`` (runs of four on one plane from a cold start)
   * - R14
     - Subtiles of seven runs of four (28 visibilities) on one plane. A grid buffer stays busy from the first piece
       of its subtile until its last drain beat, and its drain shares the banks with the seven flushes of the
       subtile in the other buffer, so one round of both buffers took 562 cycles and the lanes starved at 99.6
       visibilities per 1,000 cycles. The bound counted only the merge's bank time and claimed the required rate
       from 32 visibilities a subtile.
     - high
     - None in the frozen RTL. The plan derives the buffer round from the flush latency, the grant order and the
       drain's share of the banks, with the flush stations and the worst starting lane, and states that the
       required rate holds from 40 visibilities a subtile (690 cycles per round, 115.9). Shorter subtiles miss it,
       107.8 at 36 and 106.0 at 32, and lifting that would take a change in the merge.
     - runs ``subtile_40`` (115.9, fails below 111.11) and ``subtile_36`` (107.9, reported only), both from
       ``tb/run_subtiles.sh``
   * - R15
     - The first full pass routed every flush bus over the lanes in one piece. The global router halves M6 over
       the lanes' M5 obstruction, which leaves 681 wires across a lane, and the three long flush buses with the
       tile bus needed 938 over ``u_lane3`` and 795 over ``u_lane2``. Global route ended with 12,418 overflows,
       and its detours left ``u_lane0``'s flush bus 101.5 ps short at SS.
     - high
     - Split and join stations carry the flush rows of ``u_lane0`` to ``u_lane2`` in two halves over 161 wires,
       spending the flush path's two spare cycles (Flush stations, Track supply and demand).
     - the slice's global route with the stations (run flush-stations), the generated track tables,
       ``latency_tb`` (3 cycles against 3)
   * - R16
     - The split station takes cells 4 to 7 in the cycle after ``flush_valid``, but the lane's port table did not
       require the lane to hold its outputs then. A lane that met the table could change them, and every row of
       ``u_lane0`` to ``u_lane2`` would reach the merge with wrong cells 4 to 7.
     - medium
     - The lane's port table requires the row's outputs to hold in the next cycle.
     - ``lane_rules_tb`` checks the hold on every flush row of all four lanes (it fails with
       ``+flush_hold_invert``)
   * - R17
     - The segment table listed the stations' segments but not the request and grant wires of ``u_lane0``, which
       still cross 300 um in one cycle from registers whose clock-to-pin time comes out of the partitions'
       budgets.
     - medium
     - Both segments are listed with their budgets. A station on the grant would cost one cycle of every grant
       interval and is not planned.
     - global-route timing of run flush-stations, flat timing of the routed slice
   * - R18
     - The throughput derivation still counted 20 cycles between grants and the last row at the merge input in
       F + 17, while the stations add two cycles to both for lanes 0 to 2.
     - low
     - The derivation counts the stations, per starting lane.
     - runs ``subtile_40`` and ``subtile_36`` on the RTL with stations
   * - R19
     - The track figures counted the whole 135 um strip, not the lanes' 129.6 um, so the global router's supply
       over a lane was stated as 711 instead of 681.
     - low
     - Corrected, and the tables are generated from the databases.
     - ``scripts/bus_tracks.py`` tables in the plan
   * - R20
     - The stations add 954 flops to the top's ``clk`` chains, and the plan's chain estimate of 600 flops no
       longer held.
     - low
     - The scan table gives the stitched lengths, 924 and 925 flops.
     - ``make scan-shift`` on the slice
   * - R21
     - The merge's ``flush0`` to ``flush2`` data inputs now come from two places: cells 0 to 3 from the join
       station beside the merge, cells 4 to 7 from the split station 300 um away. One budget per port no longer
       describes them.
     - low
     - The plan names the two budgets. Deriving them and closing the merge against them is open with the other
       port budgets (integration notes).
     - open: flat timing of the routed slice against the merge's budgets
   * - R22
     - Each budget on a wire from a lane straight to the merge assumed a bare register at the other end. The
       lane's ``flush_req`` left the outside 220 ps and the merge's request input took 305 ps, so the two sides
       could use 662 and 577 ps of the 882 ps between them and both meet their SDC while the 345 um wire missed
       by over 150 ps.
     - high
     - Budgets on a lane-to-merge wire add up to the cycle and the wire: the lane keeps 400 ps to its flush pins
       and the merge 200 ps to its grants (integration notes, Partition port budgets).
     - flat timing's budget table in all four placements, and both partitions' sign-off against their SDC
   * - R23
     - The budgets left out the 30 ps of skew that the plan's margin counts, and gave the split station 25 ps
       for its half select. The station's ``flush_valid`` drives the select of 144 registers, and flat timing of
       the synthesized netlists used 182 ps outside the lane's flush pins against the 70 ps budget.
     - medium
     - Every budget to or from a top register adds 30 ps of skew, and the split station's need is counted as
       197 ps inside the lane's 480 ps.
     - flat timing of the synthesized netlists (182 ps against 480 ps) and of the final layouts
   * - R24
     - The ``tile_free`` budget was computed for registers at x = 374 um, over ``u_lane2``, while they stand in
       the channel from x = 359 um, 246 um from the merge's pins.
     - low
     - The budget is 190 ps from the built position.
     - flat timing of the ``tile_free`` segment
   * - R25
     - With M2 and M4 closed in the north strip over the partitions, the clock spine, which crosses each lane in
       the strip, can only run there on M6 and M7, and the plan did not say so.
     - medium
     - The clock routes on M4 to M7, so the spine takes M6 over the lanes where M4 is closed.
     - the slice's clock tree and detailed route without violations on clock nets, sign-off's clock checks
   * - R26
     - The top balances each partition's clock pin to the partition's mean insertion delay, and the lane's
       flush and grant registers stand at its east edge, 85 um from its clock pin. If they are more than about
       30 ps from the mean, the budgets' skew allowance is spent.
     - medium
     - None in the plan. The budgets carry 30 ps of skew.
     - sign-off's port-register skew check at the lane and the slice
   * - R27
     - Exclusive fences over a whole channel width keep the repeaters of the passing buses and the hold buffers
       of ``u_lane3``'s direct bus out of it, which forces vertical detours.
     - medium
     - Each fence keeps to the half of its channel next to the partition whose pins it serves (6 um of 12 for a
       split station, 7 um for the join stations).
     - the slice's placement and global route, flat timing of the passing buses
   * - R28
     - The plan did not say where the partitions stand across the strip's height, so the strip's 5 um and a
       row-free south edge could not be checked.
     - low
     - The partitions stand on the south edge, so the only strip is the 4.9 um north of them, and it has no rows
       over the partitions.
     - the slice floorplan's log (18 rows cut over the partitions) and the trial global route with every net
       across ``u_lane3`` on M6
   * - R29
     - A PDATA write that is refused because dispatching is enabled, with a minimum-length ``rst_n`` falling in the
       first 2.5 ns after a ``pclk`` edge of its access phase: the ``clk`` side left reset about 8 ns after the fall,
       while the bridge still held the request, and the request synchronizer's output stage, cleared by the same
       reset, read 0 in the first cycle after it. The held request then ran again on the reset state and stored the
       tap at plane 0 tap 0. Cut CTRL and PADDR writes were repeated the same way. ``rst_n``'s assertion also
       reached the bridge's ``pclk`` state registers as plain data, so one edge could take them into different
       branches.
     - high
     - ``grd_sync2`` has no reset on either stage, so the register file sees a request held across its reset and
       ignores it until it drops. The bridge takes ``rst_n`` through a ``grd_sync2`` after its ``grd_reset_sync``.
       The minimum ``rst_n`` is three ``pclk`` cycles, so the bridge has stopped passing accesses before the
       ``clk`` side leaves reset.
     - run ``reset_min`` (cut CTRL, PADDR and refused PDATA writes, read back after the reset)
