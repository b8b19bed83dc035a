# Placement: first placement, scan stitching, timing-driven placement, legalization
source flow/settings.tcl
set_thread_count $thread_count
source flow/libs.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/scan.tcl
set report_dir $::env(FLOW_DIR)/reports

# First placement, for the chains' order only
global_placement -density $place_density -random_seed $place_seed

# Scan chains and scan enable tree
stitch_scan_chains $scan_chain_count $scan_strip_height $::env(FLOW_DIR)/scan_chains.txt
build_scan_enable_tree $scan_enable_leaf_fanout $scan_enable_buffer

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The ECO area's density cap has done its work in global placement. Legalization and the
# placement check count a partial blockage as a hard one, so it goes now.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Supply pins of the cells added in this stage
global_connect

# Timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
source flow/report_paths.tcl

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
