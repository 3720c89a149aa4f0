# grd_lane, functional mode (ps, fF)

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
# register, repeated M6 at 0.6 ps/um, 40 um of drops and 30 ps of skew), and the built slice spent up to 0.30 ns
# more outside than they gave (flat timing of the release-1.0 layouts, in the Tislit-GRD integration notes). Each
# budget is now the worst delay outside the lane over its four placements in that flat timing, the setup figure at
# SS from the farthest placement and the hold figure, the earliest at SS or FF, from the nearest, with 24 to 36 ps
# of margin for setup and 8 to 10 ps for hold, rounded to 10 ps. A wire between the lane and the merge has a partition at each end, and the
# lane keeps 382 ps from its clock to its flush pins. Flat timing of the finished pin-bands layouts (lanes and
# merge at 239722d) exceeded or reached three of them, which are derived again from that run in the same way
# (marked *): the grant to u_lane0 by 48 ps (110 ps of its 508 are the skew between the merge's grant register
# and u_lane0's registers), the credit's hold at u_lane0 by 8 ps, the flush outputs' hold with no margin left.
#
#   Ports                      Worst outside, setup (placement)   Budget   Worst outside, hold (placement)   Budget
#   fill_                      656 ps (u_lane3)                    680      51 ps (u_lane0)                   25
#   vin_                       534 ps (u_lane3)                    570      56 ps (u_lane0)                   25
#   rst_n                      518 ps (u_lane3)                    550      57 ps (u_lane0)                   25
#   vin_credit                 369 ps (u_lane3)                    400     -33 ps (u_lane0) *                -50
#   vin_release                382 ps (u_lane3)                    410     -20 ps (u_lane0)                  -30
#   flush_ (outputs)           473 ps (u_lane0)                    500     -70 ps (u_lane1) *                -80
#   flush_grant                508 ps (u_lane0) *                  540      50 ps (u_lane3)                   25
#   scan_in                    559 ps (u_lane0)                    590       5 ps (u_lane1)                    0
#   scan_out                   397 ps (u_lane2)                    450      44 ps (u_lane0)                    0
#
# An output's hold budget is the least delay that the wire outside adds, so a more negative figure asks the lane
# to hold its outputs longer after the clock.

# Visibility and fill buses from the top
set_input_delay {*}$outside -max 680 [get_ports {fill_valid fill_slot fill_addr* fill_data*}]
set_input_delay {*}$outside -max 570 [get_ports {vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last
  vin_slot vin_buffer vin_refill}]
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set from_top [get_ports {rst_n vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last vin_slot
  vin_buffer vin_refill fill_valid fill_slot fill_addr* fill_data*}]
set_input_delay {*}$outside -min 25 $from_top

# Credits and releases to the top
set_output_delay {*}$outside -max 400 [get_ports vin_credit]
set_output_delay {*}$outside -min -50 [get_ports vin_credit]
set_output_delay {*}$outside -max 410 [get_ports vin_release*]
set_output_delay {*}$outside -min -30 [get_ports vin_release*]

# Flush bus to its split station, or to the merge from lane 3, and the request to the merge
set flush_outputs [get_ports {flush_req flush_valid flush_data* flush_origin* flush_row* flush_buffer}]
set_output_delay {*}$outside -max 500 $flush_outputs
set_output_delay {*}$outside -min -80 $flush_outputs

set_input_delay {*}$outside -max 540 [get_ports flush_grant]
set_input_delay {*}$outside -min 25 [get_ports flush_grant]

# Scan data is unused in functional mode, so these budgets only keep the ports timed.
set_input_delay {*}$outside -max 590 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
