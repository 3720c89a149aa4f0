# Slice floorplan: plane store, lanes and merge as placed blocks, west to east in data-flow order

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/synth.v
link_design grd_slice

# Scan flops and clock gate test enables go in before the outline is sized, since they add area.
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/icg_connect.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc size_um {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

lassign [size_um fakeram7_256x256] store_width store_height
lassign [size_um grd_lane] lane_width
lassign [size_um grd_merge] merge_width

# Regions along the strip
# Partition origins sit on a 0.432 um grid, a multiple of both the site width and the M5 pitch, so that their
# pins and straps fall on the slice's own tracks.
set grid 0.432
set channel 12.0
set store_channel 15.12
set east_strip 8.0

set store_columns [list 0 [expr {$store_width + $store_channel}] [expr {2 * $store_width + $store_channel}] \
  [expr {3 * $store_width + 2 * $store_channel}]]
set top_region [expr {4 * $store_width + 2 * $store_channel}]

set x $top_region
set lane_columns {}
foreach lane [instances_of grd_lane] {
  set x [expr {$grid * floor(($x + $channel) / $grid)}]
  lappend lane_columns $x
  set x [expr {$x + $lane_width}]
}
set merge_column [expr {$grid * floor(($x + $channel) / $grid)}]
set width [expr {$grid * ceil(($merge_column + $merge_width + $east_strip) / $grid)}]
set height $::env(SLICE_HEIGHT)

# The core stops two rows short of the north and south edges, so that the outer rails keep their vias.
set margin 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $::env(KIT)/openRoad/make_tracks.tcl

# Partitions
# Every partition is placed in R0 on the south edge, so that all four lanes see the same tracks and the one
# abstract serves them all. The rows north of them carry the top's repeaters from end to end.
foreach name [instances_of grd_lane] column $lane_columns {
  place_inst -name $name -origin [list $column 0] -orientation R0 -status FIRM
}
place_inst -name [instances_of grd_merge] -origin [list $merge_column 0] -orientation R0 -status FIRM

# Plane store
# The four SRAMs stand along the south edge in mirrored pairs, so that each pair of pin edges faces one channel.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set south [expr {$pitch * ceil($margin / $pitch)}]
foreach name [instances_of fakeram7_256x256] column $store_columns orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $column $south] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out around the SRAMs
set halo 1.08

# The registers that take the merge's buffer-free outputs; synthesis names the valid one after the
# dispatcher's output that it drives.
proc buffer_free_register {inst} {
  set name [$inst getName]
  return [expr {[string match {u_dispatch.tile_free_which*} $name] || [string match {tile_drained*} $name]}]
}

# The gates that drive those registers' data pins (the synchronous reset) go with them, outside the fence and
# fixed beside them, since global placement diverged with one free cell outside the fence.
set unfenced {}
foreach inst [$block getInsts] {
  if {![buffer_free_register $inst]} {
    continue
  }
  lappend unfenced $inst
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend unfenced [$iterm getInst]
    }
  }
}

# Fence for the top's own logic
# The top's logic belongs north of the plane store at the west end. Left free, the placer spread the
# dispatcher along the lanes after their pins (-631 ps at placement). Fenced over the whole west end, it
# wrapped around the SRAM next to u_lane0 and still lost -277 ps after the tree. The fence holds every cell
# of the netlist in the band north of the plane store for global placement, which then removes the region,
# so that repeaters and hold buffers of the later stages go wherever their nets run. The group stays
# without a region, which the detailed placer ignores.
set fence [odb::dbRegion_create $block top_logic]
$fence setRegionType EXCLUSIVE
set fence_south [expr {$south + $store_height + $halo}]
odb::dbBox_create $fence 0 [expr {round($fence_south * $dbu)}] [expr {round($top_region * $dbu)}] \
  [expr {round($height * $dbu)}]
set fenced_cells [odb::dbGroup_create $fence top_logic]
set fenced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && $inst ni $unfenced} {
    $fenced_cells addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced cells fenced west of x = $top_region um and north of y = $fence_south um"

# Pins by interface side
# The west edge is free only north of the plane store. The clock enters the north edge over the channel
# between u_lane1 and u_lane2, the one nearest the middle of the strip.
set band_low [expr {$south + $store_height + $halo}]
set band_high [expr {$height - $margin}]
set_io_pin_constraint -region left:$band_low-$band_high \
  -pin_names [get_ports {apb_* pclk presetn rst_n scan_en scan_in[26] scan_in[27] scan_in[28] scan_out[26] scan_out[27]
    scan_out[28] test_mode}]

# The visibility link enters the north edge above the dispatcher. The head word feeds the lane choice in the
# cycle after it is captured, and from the west edge its wires alone took 150 ps of that cycle (-98.8 ps at
# placement), while the port side has half a period to spare.
set_io_pin_constraint -region top:[expr {$top_region - 55}]-[expr {$top_region - 5}] -pin_names [get_ports {vis_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {drain_*}]

# Scan ports of the partitions' chains
# Each partition's chain ports stand on the north edge above it. From the west edge, the merge's scan outputs
# crossed 600 um of the strip and missed their budgets by 860 ps in functional mode.
set chain 0
foreach name [concat [instances_of grd_lane] [instances_of grd_merge]] {
  set inst [$block findInst $name]
  set chains [expr {[[$inst getMaster] getName] eq "grd_merge" ? 6 : 5}]
  set ports {}
  for {set index $chain} {$index < $chain + $chains} {incr index} {
    lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
  set box [$inst getBBox]
  set_io_pin_constraint -region top:[expr {double([$box xMin]) / $dbu + 2}]-[expr {double([$box xMax]) / $dbu - 2}] \
    -pin_names [get_ports $ports]
  incr chain $chains
}

set clock_x [expr {([lindex $lane_columns 1] + $lane_width + [lindex $lane_columns 2]) / 2}]
set_io_pin_constraint -region top:[expr {$clock_x - 2}]-[expr {$clock_x + 2}] -pin_names [get_ports clk]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Buffer-free registers
# The merge's buffer-free outputs leave it 520 ps after the clock edge and cross 400 um to the dispatcher, which
# missed by 154 ps at global route with the registers fenced beside the dispatcher. The two registers that take
# them stand in the north strip over the channel between u_lane1 and u_lane2, midway, so that each cycle carries
# half the distance. The gates that drive their data pins stand beside them.
set midway [expr {([lindex $lane_columns 1] + $lane_width + [lindex $lane_columns 2]) / 2}]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] < $midway * $dbu && [$box xMax] > $midway * $dbu &&
      ($row eq "" || [$box yMin] > [[$row getBBox] yMin])} {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set origin [[$row getBBox] xMin]
set y [[$row getBBox] yMin]
set x [expr {$origin + $site_width * round(($midway * $dbu - $origin) / $site_width)}]
set row_cells {}
foreach other [$block getInsts] {
  set box [$other getBBox]
  if {[$box yMin] <= $y && [$box yMax] > $y} {
    lappend row_cells $box
  }
}
foreach inst $unfenced {
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $row_cells {
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        set x [expr {$origin + $site_width * (([$box xMax] - $origin + $site_width - 1) / $site_width)}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] fixed at x = [expr {double($x) / $dbu}] um"
  lappend row_cells [$inst getBBox]
  # Repair may size the registers up in place, so they stand 4 um apart.
  set x [expr {$x + $width + $site_width * round(4.0 * $dbu / $site_width)}]
}

source $::env(FLOW_DIR)/pdn_slice.tcl

write_db $::env(OUT_DIR)/floorplan.odb
