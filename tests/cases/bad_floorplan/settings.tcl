# Settings of a floorplan that breaks the targets: seven chains and a 60% start
set core_utilization 0.60
set core_aspect 1.5
set core_margin 1.08
set macro_halo 5.0
set scan_chain_count 7
set signal_layers M1-M7
