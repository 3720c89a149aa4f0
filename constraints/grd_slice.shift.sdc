# grd_slice, scan shift mode (ps, fF)

# Shift clocks, both from the tester and asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The tester shifts at 100 MHz, so every port gets 30% of the period each way.
set main_inputs [get_ports {vis_valid vis_data* drain_ready}]
set_input_delay {*}$main -max 3000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set main_outputs [get_ports {vis_ready drain_valid drain_data* drain_last}]
set_output_delay {*}$main -max 3000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Both resets are held inactive while the chains shift, as in the scan shift simulation. With the
# synchronizers bypassed they would otherwise reach the logic directly, and rst_n would reach the APB bridge
# under the crossing bound below (-232 ps setup and -118 ps removal at SS as input delays).
# The tester still drives them in the port budget of the interface, so they keep their input delays; the
# constant then leaves no path from them to time.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
set_input_delay {*}$main -max 300 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 300 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Chains 0 to 27 shift on clk and chain 28 on pclk.
for {set chain 0} {$chain < 29} {incr chain} {
  set clock [expr {$chain < 28 ? $main : $apb}]
  set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings between clk and pclk
# The functional crossings remain while shifting and the tester runs the clocks apart, so they stay bounded.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same holds for the crossings back to pclk.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk to clk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from clk to pclk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
