# Slice power grid: M1 and M2 rails and M5 straps for the top's own cells, and the M8 and M9 mesh,
# stacked down to the partitions' straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells and the mesh
# Each net has an M8 strap every 20 um, so that no point of a partition strap is more than 10 um from a stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps start 1.35 um in, so that the last pair stands over 1 um clear of the drain pins on the east
# edge. At an offset of 2.7 a VSS strap ran along the edge, and its rail vias shorted 49 drain pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
# M8 and M9 are as wide as the deck allows (2 um). The M8 straps keep their centres, and with them the stack
# sites on the partitions. M9 carries no signals, so its straps are dense: with 1.6 um straps every 25 um, the
# spreading from each bump point alone dropped 30 to 50 mV.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.3 -pitch 20.0 -offset 5.0
# Three more straps every 20 um spread each bump's current along the strip. They stand 2.1 um clear of the
# first pair, as pdngen drops a strap 1.3 um from another set's, and lose their stacks east of the store.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.3 -pitch 20.0 -offset 12.2
add_pdn_stripe -grid core -layer M8 -width 1.9 -pitch 20.0 -offset 19.4 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Full via arrays under the M8 straps broke the M6 maximum width and the V6 spacing, so each stack is two
# cuts high, as over the lanes. pdngen sets the cuts of a 2 x 2 array 34 nm apart and the deck wants 45 on V6
# (2,517 V6.S.1-2-3 markers at sign-off of the strip-rebuild layout), so the cuts stand at a 78 nm pitch. A
# 0.12 um M5 strap then takes one column. With two rows each stack had half its V5 and V6 cuts, about 14 ohm
# against 9, and sign-off read 2.57% of drop on VDD at u_lane3 (limit 2.4%; 2.32% at u_merge before). Three rows
# give about 9 ohm again, in a stack 0.19 um high on M6.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 3 -max_columns 2 -cut_pitch {0.078 0.078}
# The default V8 arrays break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M5 straps are the pins, reached by stacks where the M8 straps cross them.
# Full via arrays under the 1.6 um straps closed 3.2 um of every 20 um of M6 over the lanes, where the
# flush buses run, so each stack is three cuts high, as in the core grid.
define_pdn_grid -name lanes -macro -cells grd_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -max_rows 3 -max_columns 2 -cut_pitch {0.078 0.078}

# Merge: its M6 pins run parallel to M8, so short M7 straps over it carry the stacks.
define_pdn_grid -name merge -macro -cells grd_merge -voltage_domains CORE
add_pdn_stripe -grid merge -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
# The default V6 arrays break the deck's spacing.
add_pdn_connect -grid merge -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid merge -layers {M7 M8}

# Plane store: M4 supply bars under the top's M5 straps
define_pdn_grid -name store -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid store -layers {M4 M5}

pdngen

# Stacks east of the plane store only on the 20 um rows
# The partitions' IR runs are fed at those sites, and further stacks would close M6 tracks of the buses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set store_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set store_east [expr {max($store_east, [[$inst getBBox] xMax])}]
  }
}
set merge_box [[$block findInst u_merge] getBBox]

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getBlockVia]
        }
        set stack_part [expr {[[$via getBottomLayer] getName] in {M5 M6 M7}}]
      } else {
        set stack_part [expr {[[$shape getTechLayer] getName] in {M6 M7}}]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {!$stack_part || $x < $store_east || ($x > [$merge_box xMin] && $x < [$merge_box xMax])} {
        continue
      }
      if {fmod(double($y) / $dbu - 5.0, 20.0) > 5.0} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
