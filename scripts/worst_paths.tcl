# Worst setup or hold paths of the routed layout at one corner and mode, one row per endpoint
source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set check $::env(WORST_CHECK)
set table_file $::env(WORST_TABLE)
set spef_file [expr {[info exists ::env(WORST_SPEF)] ? $::env(WORST_SPEF) : ""}]
set path_count 10

source flow/corner_liberty.tcl
define_corners $corner
read_corner_liberty $corner
read_db $::env(FLOW_DIR)/6_final.odb

# Parasitics
# They are loaded ahead of the SDC, whose port budgets are taken at the registers' mean
# clock arrival when it is read. The plain extraction reaches timing only through a SPEF,
# so the session's own extraction runs with -for_timing.
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted in the session"
}

set ::clock_tree_built 1
read_sdc constraints/mvp_$mode.sdc

proc in_ps {seconds} { expr {$seconds * 1e12} }

# Clock arrival at the launch register's clock pin, which the path's points leave out
proc clock_pin_arrival {pin clock edge side} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> tag_clock] || $tag_clock ne $clock} continue
        set time [$path arrival]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
    }
    $paths finish
    return $arrival
}

# Logic depth, cell delay and wire delay of the data path
# The data path runs from the launch register's clock pin, or from the input port, to the
# endpoint. An arc from a cell's input to its output is cell delay, the launch register's
# clock-to-output included, and an arc from a driver to a load is wire delay.
proc path_figures {path_end} {
    set points [$path_end points]
    set first [lindex $points 0]
    set pins [[$path_end path] pins]
    set cell_delay 0.0
    set wire_delay 0.0
    if {![[$first pin] is_top_level_port]} {
        set at [lsearch -exact $pins [$first pin]]
        set launch_name [get_full_name [[$first pin] instance]]
        set clock_pin ""
        foreach pin [lrange $pins [expr {$at - 1}] [expr {$at + 1}]] {
            if {$pin ne [$first pin] && [get_full_name [$pin instance]] eq $launch_name} { set clock_pin $pin }
        }
        if {$clock_pin eq ""} { error "no clock pin of $launch_name on the path" }
        regexp {^\S+ \S+ \S+ (\S+) (\S)} [$first tag] -> clock mark
        set launch [clock_pin_arrival $clock_pin $clock [expr {$mark eq "^" ? "rise" : "fall"}] [$path_end min_max]]
        if {$launch eq ""} { error "no clock arrival at [get_full_name $clock_pin]" }
        set cell_delay [expr {[$first arrival] - $launch}]
    }
    set depth 0
    set previous [$first arrival]
    foreach point [lrange $points 1 end] {
        set step [expr {[$point arrival] - $previous}]
        set previous [$point arrival]
        if {[sta::pin_direction [$point pin]] eq "output"} {
            incr depth
            set cell_delay [expr {$cell_delay + $step}]
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
    }
    list $depth [in_ps $cell_delay] [in_ps $wire_delay]
}

# Top-level instance of a pin, or "port"
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}
}

# Paths
# Every path group gives its own worst paths, so the groups are sorted together and only
# the worst path of each endpoint is kept.
set side [dict get {setup max hold min} $check]
set path_ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set rows {}
set seen {}
foreach path_end $path_ends {
    set end_pin [[$path_end path] pin]
    set end_name [get_full_name $end_pin]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    set start_pin [[lindex [$path_end points] 0] pin]
    set start_name [get_full_name $start_pin]
    if {![$start_pin is_top_level_port]} { set start_name [get_full_name [$start_pin instance]] }
    set start_unit [unit_of $start_pin]
    set end_unit [unit_of $end_pin]
    set unit [expr {$start_unit eq $end_unit ? $end_unit : "$start_unit>$end_unit"}]
    lassign [path_figures $path_end] depth cell_delay wire_delay
    set total [expr {$cell_delay + $wire_delay}]
    lappend rows [list $start_name $end_name $unit [format %.1f [in_ps [$path_end slack]]] $depth \
        [format %.1f $total] [format %.0f [expr {100 * $cell_delay / $total}]] [format %.0f [expr {100 * $wire_delay / $total}]]]
    if {[llength $rows] == $path_count} break
}

# Table
set header {"Start point" "End point" Unit "Slack ps" Depth "Path ps" "Cell %" "Wire %"}
set widths [lmap title $header { string length $title }]
foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
}
set line_format [join [lmap width $widths align {- - - "" "" "" "" ""} { string cat "%$align${width}s" }] "  "]

set table [open $table_file w]
set corner_tag [dict get {slow SS fast FF} $corner]
puts $table "[string totitle $check] at $corner_tag, $mode mode ([file tail constraints/mvp_$mode.sdc]), parasitics $parasitics"
puts $table ""
puts $table [format $line_format {*}$header]
puts $table [format $line_format {*}[lmap width $widths { string repeat - $width }]]
foreach row $rows { puts $table [format $line_format {*}$row] }
puts $table ""
puts $table "Depth counts the cells after the launch register. The data path runs from the launch clock pin"
puts $table "(or the input port) to the endpoint; its cell share includes the launch register's clock-to-output."
close $table

puts "worst-paths: $check at $corner_tag in $mode mode, [llength $rows] endpoints, worst [lindex $rows 0 3] ps"
if {[llength $rows] < $path_count} {
    puts "worst-paths FAIL: $check at $corner_tag in $mode mode has [llength $rows] endpoints, $path_count expected"
    exit 1
}
exit 0
