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

# Port budgets by the segment-sharing rule (Tislit-GRD plan, Port budgets). Flat timing of the slice gives, for
# each port group over the four placements, the worst delay outside the lane and the budget at which the lane's own
# path would have no slack left. The setup budget sits halfway between the two, to the nearest 5 ps, so that the
# slice and the lane each keep half of the tightest path's slack. The hold budget sits halfway too, rounded down to
# 5 ps, but at least 12 ps below the earliest outside delay: the lane's hold repair adds what that takes from it.
# The budgets marked * were lowered to the shift mode's former catch-all hold budget when they were set, and keep
# that figure. The shift mode now keeps each group's hold budget from this file. Figures from flat timing of the
# rederive layouts (scripts/budget_rule.py), in ps:
#
#   Ports            Setup: outside   limit   budget   each keeps    Hold: outside   limit   budget
#   fill_            538              729     635       96            55              8       25 *
#   vin_             539              732     635       97            59              7       25 *
#   rst_n            485              749     615      132            61             -3       25
#   vin_credit       317              681     500      182           -26            -46      -50 *
#   vin_release      346              690     520      172           -21            -33      -35
#   flush_ (out)     437              508     470       36           -66            -71      -80
#   flush_grant      446              741     595      148            65            -23       20
#   scan_in          568              668     620       50             6            -24      -10
#   scan_out         406              555     480       75            43            -52       -5
#
# An output's hold budget is the least delay that the wire outside adds, so a more negative figure asks the lane
# to hold its outputs longer after the clock.

# Visibility and fill buses from the top
set fill [get_ports {fill_valid fill_slot fill_addr* fill_data*}]
set_input_delay {*}$outside -max 635 $fill
set_input_delay {*}$outside -min 25 $fill
set visibility [get_ports {vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last vin_slot vin_buffer
  vin_refill}]
set_input_delay {*}$outside -max 635 $visibility
set_input_delay {*}$outside -min 25 $visibility
set_input_delay {*}$outside -max 615 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# Credits and releases to the top
set_output_delay {*}$outside -max 500 [get_ports vin_credit]
set_output_delay {*}$outside -min -50 [get_ports vin_credit]
set_output_delay {*}$outside -max 520 [get_ports vin_release*]
set_output_delay {*}$outside -min -35 [get_ports vin_release*]

# Flush bus to its split station, or to the merge from lane 3, and the request to the merge
set flush_outputs [get_ports {flush_req flush_valid flush_data* flush_origin* flush_row* flush_buffer}]
set_output_delay {*}$outside -max 470 $flush_outputs
set_output_delay {*}$outside -min -80 $flush_outputs

set_input_delay {*}$outside -max 595 [get_ports flush_grant]
set_input_delay {*}$outside -min 20 [get_ports flush_grant]

# Scan data is unused in functional mode, so these budgets only keep the ports timed.
set_input_delay {*}$outside -max 620 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min -5 [get_ports scan_out*]
