# ECO timing: the changed paths on extracted wires, repaired by threshold voltage only
source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_DIR)/6_eco.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/reports.tcl
set report_dir $::env(FLOW_DIR)/reports
set db [ord::get_db]
set block [ord::get_db_block]

# The session that made the edit times them wrongly, so timing starts from the saved
# database here.
set eco_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_col_check_* [$inst getName]]} { lappend eco_cells $inst }
}
if {[llength $eco_cells] == 0} { error "eco timing: no cells of the check in the database" }
set eco_pins [get_pins -of_objects [get_cells [lmap inst $eco_cells { $inst getName }]] -filter "direction == output"]

proc changed_slack {side corner} {
    global eco_pins
    set path [find_timing_paths -through $eco_pins -path_delay $side -corner $corner]
    if {$path eq ""} { error "eco timing: no $side path through the check at $corner" }
    get_property $path slack
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Repair
# Every cell keeps its site and its wires: a cell on a changed path that misses setup
# takes the SLVT cell of the same footprint, worst path first, until the changed paths
# meet setup or no cell on them is left to change.
proc slvt_master {inst} {
    global db
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} { return NULL }
    $db findMaster $faster
}

set resized {}
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -through $eco_pins -path_delay max -corner slow -group_path_count 20 \
        -endpoint_path_count 1 -slack_max 0]
    if {[llength $paths] == 0} break
    set changed 0
    foreach path $paths {
        foreach point [lrange [get_property $path points] 0 end-1] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            set master [slvt_master $inst]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            lappend resized [$inst getName]
            incr changed
        }
    }
    if {$changed == 0} break
}
set resized [lsort -unique $resized]
puts [format "eco timing: changed paths setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow), %d cells resized" \
    [changed_slack max slow] [changed_slack min fast] [changed_slack min slow] [llength $resized]]
set handle [open $report_dir/eco_resized.txt w]
foreach name $resized { puts $handle $name }
close $handle

file delete $report_dir/eco_paths.txt
foreach {side corner} {max slow min fast min slow} {
    report_checks -through $eco_pins -path_delay $side -corner $corner -group_path_count 5 \
        -endpoint_path_count 1 -digits 1 >> $report_dir/eco_paths.txt
}

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
report_stage eco $report_dir
