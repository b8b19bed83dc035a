# Eglantine-MVP 1 GHz grade, functional mode (ps, fF)
#
# The clocks are those of the 850 MHz design at the shorter period. The external delays
# of the four interfaces are the same absolute figures as at 850 MHz, so each port path
# keeps 176 ps less of the cycle.

# Clocks
# The core clock runs at 1 GHz. The AXI4-Lite clock is the output of the divider's clock
# gate, which opens on every second core cycle: it rises on clk edges 1, 5, 9 and stays
# high for half a core period. It is defined on the gate's output because the tree
# builder fails on a clock defined at a register output.
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clkrst/u_lite_gate/u_icg/GCLK]
foreach clock {clk clk_lite} {
    set_clock_uncertainty -setup 35 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# After the tree is built the flow sets clock_tree_built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Derates: 5% on cells and wires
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

# Interfaces
# Port budgets count from the mean clock arrival at the registers. Each interface has one
# external delay, in and out; the AXI4-Lite subordinate is on clk_lite.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival clk_lite]

# entropy decoder records: ed_valid and ed_data in, ed_ready out
set ed_inputs [get_ports {ed_valid ed_data[*]}]
set ed_outputs [get_ports ed_ready]
set_input_delay {*}$core_edge -max 470 $ed_inputs
set_input_delay {*}$core_edge -min 0 $ed_inputs
set_output_delay {*}$core_edge -max 470 $ed_outputs
set_output_delay {*}$core_edge -min 0 $ed_outputs

# motion compensation results: mc_ready in, mc_valid and mc_data out
set mc_inputs [get_ports mc_ready]
set mc_outputs [get_ports {mc_valid mc_data[*]}]
set_input_delay {*}$core_edge -max 530 $mc_inputs
set_input_delay {*}$core_edge -min 0 $mc_inputs
set_output_delay {*}$core_edge -max 530 $mc_outputs
set_output_delay {*}$core_edge -min 0 $mc_outputs

# AXI4 manager
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 600 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 600 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# AXI4-Lite subordinate, on clk_lite
set lite_inputs [get_ports s_axil_* -filter "direction == input"]
set lite_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$lite_edge -max 1175 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 1175 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# The five handshake outputs are gated by lite_live, a clk register. Outside power-on it
# changes only at a clk edge that is also a clk_lite edge (assertion a_live_at_lite_edge in
# mvp_clock_reset), so the outputs have a whole clk_lite period from it. Hold stays at the
# launching clk edge.
set lite_handshake [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set lite_live [get_cells u_clkrst/live*]
set_multicycle_path -setup -start 2 -from $lite_live -to $lite_handshake
set_multicycle_path -hold -start 1 -from $lite_live -to $lite_handshake

# Divider phase and test ports: 40% of the core period
set other_budget [expr {0.4 * $clk_period}]
set other_inputs [get_ports {scan_en scan_in[*]}]
set other_outputs [get_ports {lite_phase scan_out[*]}]
set_input_delay {*}$core_edge -max $other_budget $other_inputs
set_input_delay {*}$core_edge -min 0 $other_inputs
set_output_delay {*}$core_edge -max $other_budget $other_outputs
set_output_delay {*}$core_edge -min 0 $other_outputs

# Resets
# Both resets may change at any time and enter two-flop synchronizers on clk, so only the
# wire to the first stage is bounded, and an asynchronous edge has no hold relation to clk.
set reset_inputs [get_ports {rst_n lite_rst_n}]
set_max_delay $other_budget -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
