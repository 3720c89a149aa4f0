Flat timing of the slice on the final layouts
=============================================

Run: ``make flat-timing`` (``scripts/flat_timing.tcl``), one OpenSTA session for each corner and mode, on the final
netlists and SPEF of the lane-rerun, merge-route and slice-route records; each lane copy reads the lane's SPEF under
its own instance path. Tables in ``build/checks/flat/flat_timing.CORNER.MODE.rpt``. Verdict: FLAT_TIMING FAIL in all
four sessions.

Segment slack of the bus plan, functional mode (ps):

===========  =========  =============  ============  =============  ============
Segment      Placement  Setup, SS      Hold, SS      Setup, FF      Hold, FF
===========  =========  =============  ============  =============  ============
visibility   u_lane2    +43.2          +274.4        +304.6         +155.2
fill         u_lane2    +198.7         +226.1        +423.1         +124.7
returns      u_lane0    +667.3         +8.7          +782.1         -26.9
returns      u_lane1    +680.4         +21.2         +788.9         -23.3
flush        u_lane0    +20.1          +175.1        +334.3         +68.9
flush        u_lane2    +377.7         +81.1         +643.3         +4.1
grant        u_lane3    +591.4         +153.7        +720.4         +73.6
tile_close   u_merge    +172.3         +328.8        +416.5         +171.3
tile_free    u_merge    +133.1         +468.9        +374.4         +303.5
===========  =========  =============  ============  =============  ============

The table gives the worst placement of each segment; the full tables have all four. Every segment meets setup at
SS in both modes. Hold fails at FF on the returns (``vin_credit``, ``vin_release``) of ``u_lane0`` and ``u_lane1``,
which are short paths from the lanes' output registers into the dispatcher's input registers.

The partitions' port budgets fail on most lane and merge inputs: the outside delay seen at a lane's ``vin_`` pins
is up to 0.705 ns against a budget of 0.21 ns, and at the merge's flush pins 0.733 ns against 0.21 ns. The budgets
were derived for the planned segment lengths and a top that registers at its edge, and the built slice spends more
of the cycle outside. The partitions close anyway, because their input registers sit at their pins, but the budgets
must be derived again from these figures before the partitions are closed against them.

Flat timing and sign-off's timing of the slice, which reads the partitions' views, disagree: sign-off gives -81.2 ps
on ``fill_data`` into ``u_lane3`` and the slice flow -72.5 ps on ``tile_free``, where flat timing gives +222.4 and
+133.1 ps on those segments.

Cause, found after this run: the figures above are wrong. A net that crosses a partition pin is one net in the flat
netlist, and OpenSTA keeps its first annotation and skips later ones without a message (OpenSTA issue 116,
"hierarchical top level macro-to-macro spef annotation issue"). The script read the slice's SPEF last, so every
top-level wire into a partition pin lost its parasitics. Timed again by hand in two sessions on the same files, the
path from ``fill_data[77]`` into ``u_lane3`` reads +280.3 ps with the slice's SPEF last and -272.1 ps with it first,
and the view-based timing of the slice on the same SPEF gives -81.2 ps. The script now reads the slice's SPEF
first, which keeps the top-level wires and drops only the short stub inside each partition from its pin to its
input buffer. The segment slacks and port-budget figures of this record are therefore optimistic and are not used.
