Whole sign-off of the pin-bands slice, and five budgets derived again
=====================================================================

Runs: the finished pin-bands slice (layout of the pin-bands record, partitions and slice built at ``239722d``),
judged by a whole ``signoff run signoff/grd_slice.toml -j 8 --record`` and by flat timing in all four sessions;
then both partitions and the slice built again from ``cf904c4`` at the pinned thread counts (partitions 4, slice 8).
Figures from the sign-off log, ``build/*/reports/*.summary`` and the flat-timing tables.

Whole sign-off of the pin-bands slice
-------------------------------------

The first whole sign-off run of a slice layout of main's flow (its run before was of routing, electrical, slack and
clocks only), at ``cf904c4``, whose flow and sources for this layout are those of ``239722d``, in a scratch output
folder; its figures went to ``runs/signoff.csv``::

    SIGNOFF OPEN grd_slice (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- **electrical** is open on its pending row alone: ``slew/func/SS`` 2 pins over, ``wire4263/A`` 0.342 ns and
  ``wire3549/A`` 0.321 ns, and at TT ``wire4263/A`` 0.3208 ns.
- **drc** passed (3 of 3 items, 3,373 s). The check ran the deck on 202 of the die's 1,008 windows, which is its
  own sampling ("--seed draws others"); the other windows were not run.
- **ir** passed: the drop read from the check's instance voltages is 16.4 mV on ``VDD`` (2.34% of 0.7 V, against
  2.4%) and 13.5 mV on ``VSS`` (1.93%), at the 42 points of the assumed bump map (maps
  ``slice_ir_vdd_pin_bands.png``, ``slice_ir_vss_pin_bands.png``, from ``scripts/ir_map.py``). The margin on ``VDD``
  is 0.06 points.
- **lvs** passed (7 of 7): the kit has no LVS deck, so the check traced the GDS's metal and vias to the cells' pins
  and extracted no device; the partitions were traced to their pins and not checked inside.
- slack (setup +33.6 ps, hold +10.6 ps), clocks, routing, grid, levels, gatesim, bench, coverage, mutants and the
  rest passed; power 222.8 mW at the check's corner.

Flat timing of the finished pin-bands layouts
---------------------------------------------

All four sessions (SS and FF, functional and shift) on the final netlists and SPEF of the three levels. Every bus
segment meets setup and hold. Three budget lines miss, in six rows (the route-stage layout had four lines; ``vin_*``
at ``u_lane3`` now holds with 45 ps):

==================================  =============  ========================  =====================================
Port group                          Check          Worst outside / budget    Placement, sessions
==================================  =============  ========================  =====================================
lane ``flush_grant``                setup, SS      0.508 / 0.46 ns           ``u_lane0``, func
lane ``vin_credit``                 hold           -0.033 / -0.025 ns        ``u_lane0``, SS and FF, both modes
merge ``scan_*`` (inputs)           hold, FF       -0.007 / 0 ns             ``u_merge``, func
==================================  =============  ========================  =====================================

Two more lines hold with no margin: the lane's flush outputs' hold at -0.070 against -0.07 (``u_lane1``, shift SS)
and the merge's ``drain_ready`` at 0.398 against 0.40 ns (the slice's own budget at its port, 2 ps of margin as in
release 1.0).

The grant line's cause is read in the pin-bands record: 110 ps of the 508 ps outside are the skew between the
merge's grant register (clock at 404.0 ps) and ``u_lane0``'s registers, and the wire takes about 1 ps/um over the
four lanes. The budgets were derived once from the release-1.0 layouts, and the pin bands moved the merge's pins
after that, so the five lines above take the figures of this run in the same way (worst outside over the four
placements, about 30 ps of setup and 10 ps of hold margin, rounded to 10 ps):

=================================  ==================  ===============
Budget                             Was                 Now
=================================  ==================  ===============
lane ``flush_grant`` setup         0.46 ns             0.54 ns
lane ``vin_credit`` hold           -0.025 ns           -0.05 ns
lane ``flush_*`` outputs hold      -0.07 ns            -0.08 ns
merge ``drain_ready``              0.40 / -0.01 ns     0.43 / -0.02 ns
merge ``scan_in*`` hold            0 ns                -0.02 ns
=================================  ==================  ===============

Against the partitions' layouts of ``239722d``, the new figures leave 192 ps (grant setup), 16 ps (credit hold at
FF) and 3 ps (flush hold at FF) in the lane, and 28 and 3 ps at ``drain_ready`` in the merge (OpenROAD on each final
database, SS for setup and FF for hold); the merge's scan inputs at -0.02 ns need about 10 ps more hold. The
changed constraints change each partition's placement stage, so both are built again.

Slew margin in the slice's ECO
------------------------------

The two slew pins were read on the routed database and on the finished one (OpenROAD, SS, each database's own
SPEF):

================  ==============================  =========================  ==========================
Pin               Net                             Routed (before the ECO)    Finished
================  ==============================  =========================  ==========================
``wire4263/A``    BUFx5 to BUFx4f, 88 um           301.2 ps (43.5 fF wire)    342.0 ps (43.0 fF)
``wire3549/A``    BUFx24 to BUFx16f and a lane    295.3 ps (37.0 fF wire)    321.0 ps (41.9 fF)
================  ==============================  =========================  ==========================

Both were under the limit on the routed wires, which the ECO stage repairs from, and went over when its detailed
route routed every signal net again, the first with the same capacitance on more resistance. The repair's 10% slew
margin (the lane's) takes both into its reach. A trial of that repair on the routed database (scratch folder, up to
detailed placement) buffered 25 nets and resized one cell, and detailed placement placed every new cell (largest
move 41.9 um); the 20% margin of the keepout record had placed 141 buffers and failed on one (DPL-0036). The slice's
ECO stage now runs with the 10% margin (``cf904c4``).

Partitions on the new budgets
-----------------------------

Both partitions again from their placement stage (synthesis and floorplan unchanged), at 4 threads each, side by
side in a scratch work tree of ``cf904c4`` whose build folder then became this machine's build folder:

=========  =============================  ==================  ==================
Level      Stage                          grd_lane            grd_merge
=========  =============================  ==================  ==================
placement  WNS / TNS / hold (ps)          -12.0 / -12 / +14.8  -38.2 / -1,126 / +20.7
clock      WNS / hold (ps)                +1.1 / +4.8         +3.3 / +4.9
global     before / after repair (ps)     -95.7 / +18.6       -20.7 / +14.1
route      detailed-route violations      0                   0
ECO        extracted WNS / hold (ps)      -6.5 / +1.8         -11.2 / -2.3
ECO        cells added / resized          144 / 7             126 / 27
final      WNS / hold (ps)                +32.9 / +9.2        +8.5 / +8.2
final      cells without fill and taps    24,311              28,350
=========  =============================  ==================  ==================

The merge's placement TNS grew from -168 to -1,126 ps over the layout of ``239722d`` (WNS -31.8 to -38.2 ps, within
the 45 ps that the specification allows at placement), and its final setup slack fell from +26.7 to +8.5 ps; the
paths that bind are inside the merge (``row_write`` into the cleared-row flags). The budgets that changed are its
scan inputs' hold and ``drain_ready``, and which of the placer's and repair's choices moved the rest was not read.

Each was signed off by a whole ``signoff run signoff/LEVEL.toml --record`` from this repository's folder (the
lane at 4 threads, the merge at 3 beside the slice's build)::

    SIGNOFF PASS grd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ==================  ==================
Figure     grd_lane            grd_merge
=========  ==================  ==================
Setup      +32.9 ps            +8.5 ps
Hold       +9.2 ps             +8.2 ps
IR drop    0.51% (VDD)         0.34% (VDD)
Clock      35.5 ps slew,       30.6 ps slew,
           11.5 ps port skew   30.4 ps port skew
Util.      59.9%               56.5%
Power      31.4 mW             55.8 mW
=========  ==================  ==================

Scan shift on both final databases passed: the lane's 5 chains and the merge's 6 (``scripts/scan_shift.sh``).

A first lane sign-off run started from the scratch work tree could not compare the locked limits there, and was
stopped; both runs above started from the repository's own folder, where the lock check passed.

The slice on the rebuilt partitions
-----------------------------------

The slice again from its floorplan (the partitions' abstracts changed), at 8 threads, with the ECO's 10% slew margin:

=====================================  =================================
Stage                                  WNS / TNS / hold (ps)
=====================================  =================================
placement                              +49.9 / 0 / +28.8
clock tree                             +36.5 / 0 / +2.7 (539 s)
global route, before repair            +7.7 / 0 / +1.0
global route, after repair             +16.6 / 0 / +10.3 (no overflow at 0.0)
detailed route                         0 violations (2,137 s)
ECO, extracted before repair           +34.1 / 0 / +4.1
ECO                                    32 cells added on 64 changed nets, 0 violations (1,870 s)
final                                  +44.0 / 0 / +11.4, 15,472 top cells without fill and taps
=====================================  =================================

The flow's final slew report lists no pin over 320 ps at SS (the pin-bands layout's listed ``wire4263/A`` at 342.0
ps), so the slew pending row was removed before sign-off. The layout picture is ``slice_routing_rederive.png``.

A whole ``signoff run signoff/grd_slice.toml -j 8 --record``, after both partitions' whole runs::

    SIGNOFF PASS grd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +44.0 ps (``u_regs.vis_count``, inside the top), hold +11.4 ps; recovery +485.5 ps.
- electrical: 0 pins over the slew limit at SS, TT and FF (worst 288.4 ps at SS).
- clocks: clock-pin slew 44.9 ps (limit 60), port skew 12.8 ps on ``clk`` (limit 45.5).
- ir: 2.34% on ``VDD`` (16.3 mV, at ``u_lane3``) and 1.92% on ``VSS`` (13.5 mV) against 2.4%, at the assumed
  bump map (maps ``slice_ir_vdd_rederive.png``, ``slice_ir_vss_rederive.png`` from ``scripts/ir_map.py``).
- drc: passed on the check's 202 sampled windows of 1,008; lvs: traced to the cells' pins (no device extraction,
  partitions traced to their pins); levels: both partitions' own runs say PASS.
- mutants 100 / 100%, coverage 100% of lines and 99.4% of branches (338 of 340); power 222.6 mW.

Own checks on the final layouts
-------------------------------

``make own-checks THREADS=6`` on the same build folder:

- scan shift: ``SCAN_SHIFT PASS`` for the lane (5 chains), the merge (6) and the slice from its ports (29).
- SLVT share: lane 7.8%, merge 9.6%, top 8.0%, whole slice 8.2% with the lane counted four times (limit 35%).
- flat timing: ``FLAT_TIMING PASS: final netlists``, all four sessions. Every segment meets: setup worst +132.0 ps
  (the flush of ``u_lane0``), hold worst +21.2 ps (``u_lane0``'s release). Every budget line holds in every
  placement; the least margins are 22 ps for setup (the merge's drain outputs and the lane's scan inputs) and 6 ps
  for hold (the merge's ``flush1_`` near inputs, its inputs in the shift mode and the lane's scan inputs at
  ``u_lane2``). The grant to ``u_lane0`` now takes 446 ps outside (508 in the pin-bands layout).
  ``make bus-tables`` wrote the plan's segment table and the integration notes' budget table from this run.

``make own-tests-gates`` on the final gate netlists: ``GATES PASS``, latency 3 cycles (bound 4) from the visibility
port to ``u_lane3`` and 3 (bound 3) over 312 rows from ``u_lane0``'s flush to the merge; no control output unknown
in 300 cycles after reset. The latency run took 1,262 s against its 1,800 s limit (1,620 s on the pin-bands
netlists, run beside the sign-off's DRC).

What stays open
---------------

- One mutant of the merge survives the bench in every recorded sign-off run (29 of 30 caught, above the 85%
  limit): ``reset_n`` held at 1 in the logic of ``arriving`` (``rtl/grd_merge.v``, line 229), the flag of a read
  issued in the last cycle. Read from the RTL and not proven: the first reset cycle clears the buffers'
  ``complete`` flags, so ``drain_read`` is 0 from then on and ``arriving`` takes 0 at the second reset cycle, while
  ``queue_valid`` is itself reset; only a reset of the merge shorter than two cycles would show the change, and the
  interface page sets the minimum at four ``clk`` cycles. The bench's ``reset_clk`` case already lands ``rst_n``
  inside the drain of an odd-numbered subtile, and ``reset_min`` resets at the minimum length in mid-traffic.
  Sign-off's equivalence proof, as its help describes it, starts from zeros with free inputs, which allow a
  one-cycle reset at the merge's port, so it does not set this mutant aside. No test within the specification was
  found that can catch it.
- The slice's IR margin on ``VDD`` is 0.06 points at the assumed bump map.
