# Worst setup and hold slack of named register groups on a routed layout, at one corner and mode
#
# STAGE_GROUPS names a Tcl file that sets `groups`, a list of {name from_regexp to_regexp}:
# a path belongs to a group when its launch register's name matches from_regexp and its
# capture register's name matches to_regexp ("" for from_regexp takes every start point,
# ports included). Each group gives one row: worst setup and worst hold slack, and the number
# of endpoints. A group without a timed path fails the report.
source flow/settings.tcl
set_thread_count $thread_count

proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set corner $::env(STAGE_CORNER)
set mode $::env(STAGE_MODE)
set spef_file [setting STAGE_SPEF ""]
set report_file $::env(STAGE_REPORT)
source $::env(STAGE_GROUPS)

proc in_ps {seconds} { expr {$seconds * 1e12} }

source flow/corner_liberty.tcl
define_corners $corner
read_corner_liberty $corner
read_db $::env(FLOW_DIR)/6_final.odb

# Parasitics ahead of the SDC, whose port budgets are taken at the registers' mean clock
# arrival when it is read
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    source $platform_dir/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted in the session"
}
set ::clock_tree_built 1
read_sdc constraints/mvp_$mode.sdc

set registers [all_registers -cells]
set rows {}
set failures {}
foreach group $groups {
    lassign $group name from_pattern to_pattern
    set to_cells [lsearch -all -inline -regexp [lmap cell $registers { get_full_name $cell }] $to_pattern]
    if {$to_cells eq ""} {
        lappend failures "group $name: no register matches $to_pattern"
        continue
    }
    set to_objects [lmap cell_name $to_cells { get_cells $cell_name }]
    set from_args {}
    if {$from_pattern ne ""} {
        set from_cells [lsearch -all -inline -regexp [lmap cell $registers { get_full_name $cell }] $from_pattern]
        if {$from_cells eq ""} {
            lappend failures "group $name: no register matches $from_pattern"
            continue
        }
        set from_args [list -from [lmap cell_name $from_cells { get_cells $cell_name }]]
    }
    set figures {}
    foreach side {max min} {
        set worst ""
        set endpoints 0
        set path_ends [find_timing_paths {*}$from_args -to $to_objects -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set seen {}
        foreach path_end $path_ends {
            set start_pin [[lindex [$path_end points] 0] pin]
            set start_name [expr {[$start_pin is_top_level_port] ? [get_full_name $start_pin] \
                : [get_full_name [$start_pin instance]]}]
            set end_name [get_full_name [[$path_end path] pin]]
            if {![regexp {/D$} $end_name]} continue
            if {![dict exists $seen $end_name]} {
                dict set seen $end_name 1
                incr endpoints
            }
            set slack [in_ps [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path "$start_name -> $end_name"
            }
        }
        if {$worst eq ""} {
            lappend failures "group $name: no [dict get {max setup min hold} $side] path"
            lappend figures - 0 -
        } else {
            lappend figures [format %.1f $worst] $endpoints $worst_path
        }
    }
    lappend rows [list $name {*}$figures]
}

set corner_tag [dict get {slow SS fast FF} $corner]
set report [open $report_file w]
puts $report "Slack by group at $corner_tag, $mode mode ([file tail constraints/mvp_$mode.sdc]), parasitics $parasitics"
puts $report ""
foreach row $rows {
    lassign $row name setup setup_count setup_path hold hold_count hold_path
    puts $report [format "%-28s setup %8s ps over %4d endpoints   hold %8s ps over %4d endpoints" \
        $name $setup $setup_count $hold $hold_count]
    puts $report "    worst setup: $setup_path"
    puts $report "    worst hold:  $hold_path"
}
foreach failure $failures { puts $report "FAIL: $failure" }
close $report
foreach row $rows {
    puts "stage-slack: $corner_tag $mode [lindex $row 0] setup [lindex $row 1] ps, hold [lindex $row 4] ps"
}
if {$failures ne ""} {
    foreach failure $failures { puts "stage-slack FAIL: $failure" }
    exit 1
}
exit 0
