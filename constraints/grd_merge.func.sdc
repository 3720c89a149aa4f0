# grd_merge, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets by the segment-sharing rule (Tislit-GRD plan, Port budgets). Flat timing of the slice gives, for
# each port group, the worst delay outside the merge and the budget at which the merge's own path would have no
# slack left. The setup budget sits halfway between the two, to the nearest 5 ps, so that the slice and the merge
# each keep half of the tightest path's slack. The hold budget sits halfway too, rounded down to 5 ps, but at least
# 12 ps below the earliest outside delay: the merge's hold repair adds what that takes from it. The budgets marked
# * were lowered to the shift mode's former catch-all hold budget when they were set, and keep that figure. The
# shift mode now keeps each group's hold budget from this file. Figures from flat timing of the rederive layouts
# (scripts/budget_rule.py), in ps:
#
#   Ports                      Setup: outside   limit   budget   each keeps    Hold: outside   limit   budget
#   flush0_ cells 4 to 7       646              749     700       52           164              28      55 (1)
#   flush1_ cells 4 to 7       551              761     655      105           133              24      55 (1)
#   flush2_ cells 4 to 7       443              741     590      149            87              25      55
#   flush0_, rest              195              728     460      267            48              -5      20
#   flush1_, rest              229              722     475      247            31              -4      10
#   flush2_, rest              205              707     455      251            53              -4      20
#   flush3_                    388              724     555      168            84               0      25 *
#   flushk_req                 638              742     690       52           119               0      25 *
#   flushk_grant (out)         403              681     540      139            43             -44     -10 *
#   rst_n                      458              720     590      131           213             -19      25 *
#   tile_close_                529              709     620       90           186              -9      25 *
#   tile_free_ (out)           217              452     335      118            90             -74     -10 *
#   drain_ (out)               388              618     505      115            41             -28       0 *
#   drain_ready                403              488     445       43            -4             -40     -25
#   scan_in                    526              624     575       49            -3             -38     -25
#   scan_out                   339              486     410       74            47             -96     -25
#
#   (1) The data of cells 4 to 7 of ports 0 to 2 (bits 144 to 287) come from the split station 300 um away, and
#   the rest of each port from its join station a few microns away, so the two parts take budgets of their own.
#   The far bits of the three ports share one hold budget, the least that the rule gives them (80, 75, 55 ps),
#   which leaves the outside more than the rule asks at ports 0 and 1.

# Flush buses from the lanes and their stations
foreach {port setup hold} {0 460 20 1 475 10 2 455 20 3 555 25} {
  set near [get_ports flush${port}_* -filter "direction == input"]
  set_input_delay {*}$outside -max $setup $near
  set_input_delay {*}$outside -min $hold $near
}
foreach {port budget} {0 700 1 655 2 590} {
  set far {}
  for {set bit 144} {$bit < 288} {incr bit} {
    lappend far "flush${port}_data\[$bit\]"
  }
  set_input_delay {*}$outside -max $budget [get_ports $far]
  set_input_delay {*}$outside -min 55 [get_ports $far]
}
set_input_delay {*}$outside -max 690 [get_ports flush*_req]
set_input_delay {*}$outside -min 25 [get_ports flush*_req]

set to_lanes [get_ports flush*_grant]
set_output_delay {*}$outside -max 540 $to_lanes
set_output_delay {*}$outside -min -10 $to_lanes

# Subtile accounting and reset from the top
set_input_delay {*}$outside -max 590 [get_ports rst_n]
set_input_delay {*}$outside -max 620 [get_ports {tile_close_valid tile_close_buffer tile_close_count*}]
set_input_delay {*}$outside -min 25 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports {tile_close_valid tile_close_buffer tile_close_count*}]

set to_top [get_ports {tile_free_valid tile_free_buffer}]
set_output_delay {*}$outside -max 335 $to_top
set_output_delay {*}$outside -min -10 $to_top

# Drain link to the east edge
set_output_delay {*}$outside -max 505 [get_ports {drain_valid drain_data* drain_last}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data* drain_last}]
set_input_delay {*}$outside -max 445 [get_ports drain_ready]
set_input_delay {*}$outside -min -25 [get_ports drain_ready]

# Scan data is unused in functional mode, so these budgets only keep the ports timed.
set_input_delay {*}$outside -max 575 [get_ports scan_in*]
set_input_delay {*}$outside -min -25 [get_ports scan_in*]
set_output_delay {*}$outside -max 410 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
