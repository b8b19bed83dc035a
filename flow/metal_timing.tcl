# Metal-only ECO timing: the changed paths on extracted wires, at both corners and in both modes
source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_DIR)/6_metal.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set report_dir $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend used [$inst getName] }
    }
}
if {[llength $used] == 0} { error "metal timing: no spare gate of the fix in the database" }
set used_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# No cell can change in a metal-only ECO, so this stage only measures. In shift mode scan_en
# selects SI, and the changed paths, which end on D pins, are not timed.
set summary {}
file delete $report_dir/metal_paths.txt
foreach mode {func shift} {
    if {$mode eq "func"} { read_flow_sdc $func_sdc } else { read_sdc constraints/mvp_shift.sdc }
    foreach {side corner} {max slow min fast min slow} {
        set check [dict get {max setup min hold} $side]
        set path [find_timing_paths -through $used_pins -path_delay $side -corner $corner]
        if {$path eq ""} {
            lappend summary "$mode $check $corner: no timed path"
            continue
        }
        lappend summary [format "%s %s %s: %.1f ps" $mode $check $corner [get_property $path slack]]
        report_checks -through $used_pins -path_delay $side -corner $corner -group_path_count 3 \
            -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 >> $report_dir/metal_paths.txt
    }
}
# Slew at SS on every pin of the fix's cells, against the Liberty limit of 320 ps
read_flow_sdc $func_sdc
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells $used]] {
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || $value <= $worst_slew} continue
        set worst_slew $value
        set worst_pin [get_full_name $pin]
    }
}
lappend summary [format "slew at SS: worst %.1f ps at %s" $worst_slew $worst_pin]

set handle [open $report_dir/metal_slack.txt w]
puts $handle "Changed paths through [llength $used] spare gates, extracted wires"
foreach line $summary { puts $handle "  $line" }
close $handle
puts "metal timing: [join $summary {; }]"
if {$worst_slew > 320.0} { error "metal timing: slew of $worst_slew ps at $worst_pin, over the limit of 320 ps" }

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
