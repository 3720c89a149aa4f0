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

# The tester shifts at 100 MHz, so every port gets 30% of the period for setup. The wires and registers
# at the partition edge are those of the functional mode, so hold keeps the functional budgets. The scan ports
# take the slice's own 3,000 ps at its scan ports and the wire to the lane: 3,112 ps in at u_lane0 and 3,094 ps
# out at u_lane2 in flat timing of the release-1.0 layouts, taken as 3,150.
set from_neighbours [get_ports {rst_n vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last vin_slot
  vin_buffer vin_refill fill_valid fill_slot fill_addr* fill_data* flush_grant}]
set_input_delay {*}$outside -max 3000 $from_neighbours
set_input_delay {*}$outside -min 25 $from_neighbours

set to_neighbours [get_ports {vin_credit vin_release* flush_req flush_valid flush_data* flush_origin* flush_row*
  flush_buffer}]
set_output_delay {*}$outside -max 3000 $to_neighbours
set_output_delay {*}$outside -min -80 [get_ports {flush_req flush_valid flush_data* flush_origin* flush_row* flush_buffer}]
set_output_delay {*}$outside -min -50 [get_ports vin_credit]
set_output_delay {*}$outside -min -30 [get_ports vin_release*]

set_input_delay {*}$outside -max 3150 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
