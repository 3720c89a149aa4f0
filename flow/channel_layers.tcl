# Less M3 in the channels between the slice's partitions
# A crossing's repeaters stand in the channels at the height of the lanes' west pins, and the global router finds
# free M6 over a lane up to 70 um away from them. With the stock layer choice the climbs took M3 (36 ohm/um), and
# in release 1.1 those segments ended with up to 449 ps of slew at the next repeater. With most of M3 taken away in
# the channels (0.9 in the global router's terms) the climbs move to M5 and M7. Sourced by the route and ECO stages ahead of their global routes.

set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match grd_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edges [lsort -integer -index 0 $edges]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set x1 [expr {double([lindex $west 1]) / $dbu}]
  set x2 [expr {double([lindex $east 0]) / $dbu}]
  set y1 [expr {double(min([lindex $west 2], [lindex $east 2])) / $dbu}]
  set y2 [expr {double(max([lindex $west 3], [lindex $east 3])) / $dbu}]
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M3 -adjustment $::env(CHANNEL_M3_ADJUSTMENT)
  puts "route: M3 adjustment $::env(CHANNEL_M3_ADJUSTMENT) in the channel from $x1 to $x2 um"
}
