# Routing: global route, repair on its wires, detailed route
source flow/settings.tcl
set route_thread_count 8
set_thread_count $route_thread_count
source flow/corners.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/reports.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# Register-file pin edges
# The register files' M4 pins stand three tracks apart, right beside the ends of the
# macros' own supply stripes. The router reaches them without spacing faults only where
# the pin edge lies 18 nm past an M5 track, so each register file moves by less than half
# a track to that phase. Its halo and rows are unchanged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_first [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_first}]
set pin_edge_phase [expr {($m5_first + round(0.018 * $dbu)) % $m5_pitch}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set shift [expr {($pin_edge_phase - $edge) % $m5_pitch}]
    if {$shift > $m5_pitch / 2} { set shift [expr {$shift - $m5_pitch}] }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus LOCKED
    puts [format "register file: %s moved by %.3f um" [$inst getName] [expr {$shift / double($dbu)}]]
}

# Layers
# M1 holds the cells' pins and rails and is left to pin access: with wires on it the
# route kept M1 spacing faults beside crowded row ends. M8 and M9 carry only the supply
# grid, and the clock's upper levels keep to M5 to M7.
set route_layers M2-M7
set_routing_layers -signal $route_layers -clock M5-M7

# Global route
# Without -allow_congestion an overflow ends the stage here, so detailed routing never
# starts from an overfilled route.
set congestion_report $report_dir/5_route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
set overflow_places 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow_places [regexp -all {violation type} [read $handle]]
    close $handle
}
estimate_parasitics -global_routing
report_stage 5_global_route $report_dir ", overflow at $overflow_places places"

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design
detailed_placement
check_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_stage 5_global_route_repaired $report_dir

# Antennas
# ASAP7's technology LEF states no antenna rules, so this finds nothing there; the router
# mends what a kit with rules would show.
set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas_global.rpt]

# Detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set markers [drt::detailed_route_num_drvs]

# Markers left at the end get one more try on the routed wires.
if {$markers > 0} {
    finish_route
}

# Repair on extracted wires
# Hold at the SRAM inputs moves by a few ps between global routes and extraction.
repair_routed_timing -hold_margin 6 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
global_connect
detailed_route -check_only -output_drc $report_dir/5_route_drc.rpt
set markers [drt::detailed_route_num_drvs]

set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas.rpt]
set wiring_faults [check_wiring]

# The router's patches are lost on extraction, so the database is written first.
write_db $::env(FLOW_DIR)/5_route.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route $report_dir ", DRC markers $markers, antenna nets $antenna_nets, wiring faults $wiring_faults"
