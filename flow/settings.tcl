# Layout settings by stage

# Common
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_module mvp_top
set thread_count 4
set site_name asap7sc7p5t
set func_sdc constraints/mvp_func.sdc

# Floorplan
# The outline was derived from the netlist until RTL freeze: 52% of the frozen netlist's
# scan-inserted cells and macros at 1.5:1, on whole rows and sites. It is kept from then on.
set core_size {264.870 176.580}
set core_utilization 0.52
set core_aspect 1.5
set core_margin 1.08
set macro_halo 5.0
set pair_channel 10.0
set microcode_channel 22.0
set east_strip 30.0
set eco_depth 25.0
set eco_density 0.60
set tap_distance 25
set signal_layers M1-M7

# Pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_length 0.5

# Scan
set scan_chain_count 8
set scan_strip_height 10.8
set scan_enable_leaf_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.60
set place_seed 1
