# grd_merge, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets by the segment-sharing rule (Tislit-GRD plan, Port budgets)
# Each functional group keeps its functional hold budget, since the wires and registers at the merge's edge are
# the same in this mode. Setup budgets sit halfway between the worst outside delay and the merge's own limit in
# this mode's flat timing of the release-1.1 layouts, to the nearest 5 ps. The scan ports, which only shift
# here, take their hold budgets from the same rule (scripts/budget_rule.py), in ps:
#
#   Ports                      Setup: outside   limit   budget     Hold: outside   limit   budget
#   flush0_ cells 4 to 7       615              9836    5225       functional
#   flush1_ cells 4 to 7       549              9842    5195       functional
#   flush2_ cells 4 to 7       413              9831    5120       functional
#   other inputs               597              9758    5175       functional
#   flushk_grant, tile_free_   434              9507    4970       functional
#   drain_ (out)               3025             9709    6365       functional
#   drain_ready                3076             9588    6330       functional
#   scan_in                    3080             9707    6395       4               -30     -15
#   scan_out                   3035             9562    6300       39              -97     -30

# Flush buses from the lanes and their stations
foreach {port hold} {0 20 1 10 2 20 3 25} {
  set near [get_ports flush${port}_* -filter "direction == input"]
  set_input_delay {*}$outside -max 5175 $near
  set_input_delay {*}$outside -min $hold $near
}
foreach {port budget} {0 5225 1 5195 2 5120} {
  set far {}
  for {set bit 144} {$bit < 288} {incr bit} {
    lappend far "flush${port}_data\[$bit\]"
  }
  set_input_delay {*}$outside -max $budget [get_ports $far]
  set_input_delay {*}$outside -min 55 [get_ports $far]
}
set_input_delay {*}$outside -max 5175 [get_ports flush*_req]
set_input_delay {*}$outside -min 25 [get_ports flush*_req]

set to_lanes [get_ports flush*_grant]
set_output_delay {*}$outside -max 4970 $to_lanes
set_output_delay {*}$outside -min -10 $to_lanes

# Subtile accounting and reset from the top
set_input_delay {*}$outside -max 5175 [get_ports rst_n]
set_input_delay {*}$outside -max 5175 [get_ports {tile_close_valid tile_close_buffer tile_close_count*}]
set_input_delay {*}$outside -min 25 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports {tile_close_valid tile_close_buffer tile_close_count*}]

set to_top [get_ports {tile_free_valid tile_free_buffer}]
set_output_delay {*}$outside -max 4970 $to_top
set_output_delay {*}$outside -min -10 $to_top

# Drain link to the east edge
set_output_delay {*}$outside -max 6365 [get_ports {drain_valid drain_data* drain_last}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data* drain_last}]
set_input_delay {*}$outside -max 6330 [get_ports drain_ready]
set_input_delay {*}$outside -min -25 [get_ports drain_ready]

# Scan chains
set_input_delay {*}$outside -max 6395 [get_ports scan_in*]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_output_delay {*}$outside -max 6300 [get_ports scan_out*]
set_output_delay {*}$outside -min -30 [get_ports scan_out*]
