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

# The tester shifts at 100 MHz, so every port gets 30% of the period for setup. The wires and registers
# at the partition edge are those of the functional mode, so hold keeps the functional budgets.
set from_neighbours [get_ports {rst_n flush*_valid flush*_data* flush*_origin* flush*_row* flush*_buffer
  flush*_req tile_close_valid tile_close_buffer tile_close_count*}]
set_input_delay {*}$outside -max 3000 $from_neighbours
set_input_delay {*}$outside -min 25 $from_neighbours

# Cells 4 to 7 of flush ports 0 to 2 keep their functional hold budget of 55 ps. At 80 ps, the earlier functional
# figure, flat timing of release 1.1 read 79 ps outside on flush2_ at FF in this mode.
foreach port {0 1 2} {
  set far {}
  for {set bit 144} {$bit < 288} {incr bit} {
    lappend far "flush${port}_data\[$bit\]"
  }
  set_input_delay {*}$outside -min 55 [get_ports $far]
}

set to_neighbours [get_ports {flush*_grant tile_free_valid tile_free_buffer}]
set_output_delay {*}$outside -max 3000 $to_neighbours
set_output_delay {*}$outside -min -10 $to_neighbours

# The slice gives its drain and scan ports 3,000 ps, and its wires add the rest: up to 3,104 ps at the merge's
# scan pins and 3,071 ps at drain_ready in flat timing of the release-1.0 layouts, taken as 3,150. Their hold
# budget is the functional one.
set from_outside [get_ports {drain_ready scan_in*}]
set_input_delay {*}$outside -max 3150 $from_outside
set_input_delay {*}$outside -min -20 $from_outside

set to_outside [get_ports {drain_valid drain_data* drain_last scan_out*}]
set_output_delay {*}$outside -max 3150 $to_outside
set_output_delay {*}$outside -min 0 $to_outside
