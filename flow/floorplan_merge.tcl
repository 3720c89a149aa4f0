# Merge partition floorplan

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/synth.v
link_design grd_merge

# Scan flops and clock gate test enables go in before the outline is sized, since they add area.
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/icg_connect.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set height $::env(PARTITION_HEIGHT)

# The core stops two rows short of the north and south edges, so that the outer rails keep their vias.
set margin 0.54
set core_height [expr {$height - 2 * $margin}]
set sites [expr {int(ceil(($cell_area + $macro_area) / ($::env(UTILIZATION) * $core_height) / $site_width))}]
set width [expr {$sites * $site_width}]
set top [expr {$height - $margin}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width $top]
source $::env(KIT)/openRoad/make_tracks.tcl

# Grid banks
# Banks 0 to 3 stand along the south edge and 4 to 7 along the north edge, west to east. In each row the banks
# are mirrored in pairs, so that every pin edge faces a strip of logic: the west strip, the middle channel or
# the east strip. The west strip also takes the flush input registers, the east strip the drain registers.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

set master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

set strip [expr {$site_width * floor(($width - 4 * $bank_width) / 3 / $site_width)}]
set columns [list $strip [expr {$strip + $bank_width}] [expr {2 * $strip + 2 * $bank_width}] \
  [expr {2 * $strip + 3 * $bank_width}]]
set orientations {R0 MY R0 MY}

# SRAM pins sit on M4 tracks when the macro's y is a multiple of the M4 pitch.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set south [expr {$pitch * ceil($margin / $pitch)}]
set north [expr {$pitch * floor(($top - $bank_height) / $pitch)}]

foreach name $banks column [concat $columns $columns] orientation [concat $orientations $orientations] \
    y [list $south $south $south $south $north $north $north $north] {
  place_macro -macro_name $name -location [list $column $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Taps and SRAM keep-outs
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_DIR)/pdn_merge.tcl

# Pins by interface side
# The 1,220 flush pins would take nine tenths of the M4 slots on the west edge, so M6 takes a share. The M6
# supply straps run into both pin edges, and place_pins only avoids their own tracks, so a pin one track off
# breaks the 72 nm wide-metal spacing. The band of each strap is kept free of pins on every layer.
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {round(0.1 * $dbu)}]
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set y1 [expr {double([$box yMin] - $clearance) / $dbu}]
      set y2 [expr {double([$box yMax] + $clearance) / $dbu}]
      lappend strap_bands -exclude left:$y1-$y2 -exclude right:$y1-$y2
    }
  }
}

# Each flush port keeps its pins in one band of the west edge. Left to itself the pin placer gave every bus two
# groups of pins, and the nets of three join stations crossed in the last micrometres before the edge, where the
# slice's detailed router left its metal-spacing markers (keepout record). Port 3 faces the flush pins of the
# lane's east edge (48 to 77 um), so its wires cross the channel straight. Ports 0 and 1, the longest segments,
# take the bands beside it, port 2 the south end, and the slice's clock, reset, tile and scan pins the north end.
# A bus of 305 pins needs about 17 um of the edge on M4 and M6 at two tracks a pin.
foreach {ports low high} {flush2_* 2 25 flush0_* 25 48 flush3_* 48 78 flush1_* 78 103
    {clk rst_n tile_* scan_*} 103 129} {
  set_io_pin_constraint -region left:$low-$high -pin_names [get_ports $ports]
}
set_io_pin_constraint -region right:* -pin_names [get_ports {drain_*}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$strap_bands

# Flush pin edge
# With cells right at the west edge, the hold buffers added at global route left the flush nets one horizontal
# track short there. The first 5 um beside the endcaps are kept free of cells, so the nets can spread before
# they turn. The blockage must leave the endcaps out, or check_placement fails on them.
set endcap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
odb::dbBlockage_create $block $endcap_width [expr {round($margin * $dbu)}] [expr {$endcap_width + round(5.0 * $dbu)}] \
  [expr {round($top * $dbu)}]

write_db $::env(OUT_DIR)/floorplan.odb
