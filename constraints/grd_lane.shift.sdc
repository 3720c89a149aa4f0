# grd_lane, scan shift mode (ps, fF)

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
# Each functional group keeps its functional hold budget, since the wires and registers at the lane's edge are
# the same in this mode. Setup budgets sit halfway between the worst outside delay and the lane's own limit in
# this mode's flat timing of the release-1.1 layouts, to the nearest 5 ps. The scan ports, which only shift
# here, take their hold budgets from the same rule (scripts/budget_rule.py), in ps:
#
#   Ports            Setup: outside   limit   budget     Hold: outside   limit   budget
#   inputs           558              9831    5195       functional
#   flush_ (out)     346              9552    4950       functional
#   vin_credit       405              9799    5100       functional
#   vin_release      424              9785    5105       functional
#   scan_in          3132             9748    6440       13              -34     -15
#   scan_out         3095             9641    6370       31              -60     -15

# Visibility and fill buses from the top
set fill [get_ports {fill_valid fill_slot fill_addr* fill_data*}]
set_input_delay {*}$outside -max 5195 $fill
set_input_delay {*}$outside -min 25 $fill
set visibility [get_ports {vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last vin_slot vin_buffer
  vin_refill}]
set_input_delay {*}$outside -max 5195 $visibility
set_input_delay {*}$outside -min 25 $visibility
set_input_delay {*}$outside -max 5195 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# Credits and releases to the top
set_output_delay {*}$outside -max 5100 [get_ports vin_credit]
set_output_delay {*}$outside -min -50 [get_ports vin_credit]
set_output_delay {*}$outside -max 5105 [get_ports vin_release*]
set_output_delay {*}$outside -min -35 [get_ports vin_release*]

# Flush bus and grant
set flush_outputs [get_ports {flush_req flush_valid flush_data* flush_origin* flush_row* flush_buffer}]
set_output_delay {*}$outside -max 4950 $flush_outputs
set_output_delay {*}$outside -min -80 $flush_outputs
set_input_delay {*}$outside -max 5195 [get_ports flush_grant]
set_input_delay {*}$outside -min 20 [get_ports flush_grant]

# Scan chains
set_input_delay {*}$outside -max 6440 [get_ports scan_in*]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_output_delay {*}$outside -max 6370 [get_ports scan_out*]
set_output_delay {*}$outside -min -15 [get_ports scan_out*]
