# Final layout: fill, supply connections, database and DEF, extracted timing
source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/reports.tcl
set report_dir $::env(FLOW_DIR)/reports

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the
# wires. Each gap takes the fillers of its neighbours' threshold voltage.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Check of the routed layout with its fill
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt
set markers [drt::detailed_route_num_drvs]

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_final $report_dir ", DRC markers $markers"
