# Eglantine-MVP scan shift mode (ps, fF)

# Shift clock
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# After the tree is built the flow sets clock_tree_built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is on in this mode: every scan flop takes SI and every clock gate is open,
# the divider's too, so all flops shift on clk and clk_lite is not defined.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their arcs and checks get 10% either way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 40% of the shift period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_budget [expr {0.4 * $clk_period}]
set timed_inputs [get_ports {ed_* mc_* m_axi_* s_axil_* scan_*} -filter "direction == input"]
set timed_outputs [all_outputs]
set_input_delay {*}$core_edge -max $port_budget $timed_inputs
set_input_delay {*}$core_edge -min 0 $timed_inputs
set_output_delay {*}$core_edge -max $port_budget $timed_outputs
set_output_delay {*}$core_edge -min 0 $timed_outputs

# Resets
set reset_inputs [get_ports {rst_n lite_rst_n}]

# Both resets may change at any time and enter two-flop synchronizers on clk, so only the
# wire to the first stage is bounded.
set_max_delay $port_budget -ignore_clock_latency -from $reset_inputs

# An asynchronous edge has no hold relation to clk.
set_false_path -hold -from $reset_inputs
