# mazama_pxt, scan shift (ps, fF)

# clk
# The clk_axi gate is held open by scan_en while shifting, so the AXI slave's
# flops run on clk and need no clock of their own.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held at 1 while shifting
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ports, half the shift period outside
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set shift_inputs [get_ports -filter "direction == input" {req_* cpl_* s_axi_* scan_*}]
set_input_delay {*}$core_clock -max 5000 $shift_inputs
set_input_delay {*}$core_clock -min 0 $shift_inputs
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# resets
# rst_n is asynchronous and meets only the first flop of its synchronizer.
# Its delay to that flop is bounded to one clk period, whatever the clock
# latency, and it has no hold relation to clk. Without an input delay the
# port starts no path, and the bound would leave the first stage untimed.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise meets only the first flop of its synchronizer, and is
# bounded the same way.
set_input_delay {*}$core_clock 0 [get_ports axi_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
