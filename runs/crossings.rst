Crossings
=========

The buses over the lanes are repeated once in each channel, so a segment spans one lane, about 88 um. On the route
stage's own extraction of release 1.1's slice, 30 pins were over 288 ps (90% of the 320 ps limit), worst 449 ps
at ``wire4598/A``, and the ECO stage had to repair them on the extracted wires. Its target is 288 ps at the route
stage, so that another route of the same slice stays under the limit.

Cause
-----

The repeaters stand in the channels at the height of the lanes' west pins (50 to 86 um), and the global router
finds free M6 over a lane up to 70 um above them. The climbs at both ends of a segment ran on M3 (36 ohm/um). The
net into ``wire4598/A`` had 133 um of M3 in its guides and 88 um of M6, and the crossings' guides together held
24.8 mm of vertical M3 against 30.7 mm of M5 and 33.1 mm of M7. The placement estimate of that segment was 84 ps.

A second cause showed once the climbs were gone. The clock-tree stage makes every buffer on a net over 60 um a
``BUFx12f``, but it applied that rule straight after the repair, which places its repeaters along the wire over the
lanes, about 45 um apart. Only legalization moves them into the channels, so the rule found 457 of them, and 1,294
crossings of 88 um kept ``BUFx4f`` to ``BUFx6f`` drivers.

Fixes
-----

- ``flow/channel_layers.tcl`` takes 90% of M3 away in the channels between the partitions, for the route stage's
  global route and for the ECO stage's, which routes every signal net again along its own guides.
- The route stage's repair on global-route parasitics keeps a 10% slew and capacitance margin (``ROUTE_SLEW_MARGIN``).
- The clock-tree stage legalizes its repeaters before it sizes them.
- The route and ECO stages repair hold with 20 ps (``HOLD_MARGIN``), for flat timing (release segment of ``u_lane0``
  at +6.4 ps in release 1.1).

Runs
----

All three start from release 1.1's databases (partitions and slice placement of ``328a367``) in scratch checkouts
with the flow scripts of main. Run crossings-a starts from release 1.1's clock tree and takes the first two fixes,
crossings-b reruns the clock tree with the third. Slew is at SS with extracted parasitics (``report_check_types
-max_slew`` against 288 ps).

====================================  ============  ============  ============  ============
Figure                                release-1.1   crossings-a   crossings-b   hold margin
                                                                                alone
====================================  ============  ============  ============  ============
vertical M3 in crossing guides        24.8 mm       5.0 mm        6.0 mm        n/a
crossings with over 30 um of M3       302           28            24            n/a
route stage, pins over 288 ps         30            17            11            30
route stage, worst pin                449.1 ps      327.7 ps      321.1 ps      450.5 ps
route stage, worst crossing repeater  449.1 ps      327.7 ps      under 288 ps  450.5 ps
final, pins over 288 ps               not counted   not finished  2             not finished
final, worst pin                      300.4 ps      not finished  290.5 ps      not finished
final setup / hold (flow)             +46.9 / +9.9  n/a           +46.6 / +19.2 n/a
====================================  ============  ============  ============  ============

Release 1.1's final worst pin is sign-off's figure. Global route had no overflow in any of these runs. In crossings-b the route stage's 11 pins over 288 ps are the plane
store's read data in the top (worst 321.1 ps at ``read_word[103]``, no crossing) and two ends of the far flush bits
(289.8 ps at ``u_merge/flush2_data[278]``, 289.3 ps at a join station), and its ECO stage passed its judge in one
round: no pin over 320 ps, setup +46.6 ps, hold +19.2 ps on its own extraction. The final layout has 2 pins over
288 ps, both on the plane store's read data (290.5 ps at ``read_word[82]``). Flat timing of that layout with release
1.1's partitions and main's budgets passed at both corners and modes, and every segment and budget line kept the
asked margins (``FLAT_MARGINS PASS: 208 budget lines and 114 segments``). The narrowest were the lane's flush outputs
at ``u_lane1`` (8.0 ps of hold at SS), the credit segment of ``u_lane0`` (18.7 ps of hold) and the merge's
``drain_ready`` (42 ps of setup).

In crossings-a the ECO stage still ran its global route with the stock M3, and its first round gave one crossing
751 ps at ``wire3710/A``. The run was stopped in its second round, and the channel setting went into the ECO stage.
The run "hold margin alone" took only the hold setting from release 1.1's clock tree and repeated release 1.1's
route-stage slew within 1.4 ps.

Times at 8 threads, two runs side by side: clock tree 435 s, route 1,798 s, ECO 1,689 s, finish 73 s.
