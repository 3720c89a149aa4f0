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

# Port budgets, from the built segments. The first budgets came from an estimate of each segment (launching
# register, repeated M6 at 0.6 ps/um, 40 um of drops and 30 ps of skew), and the built slice spent up to 0.38 ns
# more outside than they gave (flat timing of the release-1.0 layouts, in the Tislit-GRD integration notes). Each
# budget is now the worst delay outside the merge in that flat timing, setup at SS and hold at FF, with about
# 30 ps of margin for setup and 10 ps for hold, rounded to 10 ps. The flush ports 0 to 2 take 40 ps, since their
# pins moved to one band a bus after that run. A wire between a lane and the merge has a partition at each end,
# and the merge keeps 202 ps from its clock to its grant pins.
#
# The data of cells 4 to 7 of ports 0 to 2 (bits 144 to 287) come from the split station 300 um away, and the
# rest of each port from its join station a few microns away, so the two parts take budgets of their own: the far
# part the port's worst setup figure and a hold budget of 80 ps, which its repeated wire exceeds, and the near part
# the first derivation's 330 ps (join station clock-to-output, 40 um and skew) and 25 ps. Flat timing of the
# release-1.0 layouts gave the worst of each whole port only, so the near part's figure comes with the next run.
# Flat timing of the finished pin-bands layouts (lanes and merge at 239722d) exceeded or reached two of them,
# which are derived again from that run in the same way (marked *): the scan inputs' hold by 7 ps, and
# drain_ready, which takes the slice's own budget at its port, with 2 ps of margin in both runs.
#
#   Ports                      Worst outside, setup   Budget   Worst outside, hold   Budget
#   flush0_ cells 4 to 7       707 ps                  750       50 ps (whole port)   80
#   flush1_ cells 4 to 7       626 ps                  670       53 ps (whole port)   80
#   flush2_ cells 4 to 7       492 ps                  540       41 ps (whole port)   80
#   flush0_ to flush2_, rest   (not given)             330       41 ps                25
#   flush3_                    431 ps                  465       50 ps                25
#   flushk_req                 656 ps                  690      129 ps                25
#   flushk_grant               377 ps                  680       39 ps               -10
#   rst_n                      645 ps                  680      348 ps                25
#   tile_close_                607 ps                  640      235 ps                25
#   tile_free_                 289 ps                  320      103 ps               -10
#   drain_ (out)               378 ps                  410       36 ps                 0
#   drain_ready                398 ps *                430       -7 ps *             -20
#   scan_in                    537 ps                  570       -7 ps *             -20
#   scan_out                   406 ps                  450       71 ps                 0

# Flush buses from the lanes and their stations
set_input_delay {*}$outside -max 330 [get_ports {flush0_* flush1_* flush2_*} -filter "direction == input"]
set_input_delay {*}$outside -max 465 [get_ports flush3_* -filter "direction == input"]
set_input_delay {*}$outside -min 25 [get_ports flush*_* -filter "direction == input"]
foreach {port budget} {0 750 1 670 2 540} {
  set far {}
  for {set bit 144} {$bit < 288} {incr bit} {
    lappend far "flush${port}_data\[$bit\]"
  }
  set_input_delay {*}$outside -max $budget [get_ports $far]
  set_input_delay {*}$outside -min 80 [get_ports $far]
}
set_input_delay {*}$outside -max 690 [get_ports flush*_req]
set_input_delay {*}$outside -min 25 [get_ports flush*_req]

set to_lanes [get_ports flush*_grant]
set_output_delay {*}$outside -max 680 $to_lanes
set_output_delay {*}$outside -min -10 $to_lanes

# Subtile accounting and reset from the top
set_input_delay {*}$outside -max 680 [get_ports rst_n]
set_input_delay {*}$outside -max 640 [get_ports {tile_close_valid tile_close_buffer tile_close_count*}]
set_input_delay {*}$outside -min 25 [get_ports {rst_n tile_close_valid tile_close_buffer tile_close_count*}]

set to_top [get_ports {tile_free_valid tile_free_buffer}]
set_output_delay {*}$outside -max 320 $to_top
set_output_delay {*}$outside -min -10 $to_top

# Drain link to the east edge
set_output_delay {*}$outside -max 410 [get_ports {drain_valid drain_data* drain_last}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data* drain_last}]
set_input_delay {*}$outside -max 430 [get_ports drain_ready]
set_input_delay {*}$outside -min -20 [get_ports drain_ready]

# Scan data is unused in functional mode, so these budgets only keep the ports timed.
set_input_delay {*}$outside -max 570 [get_ports scan_in*]
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
