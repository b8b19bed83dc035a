# Hold paths of a routed layout at one corner, by endpoint group: clock arrivals at
# launch and capture, the check's own hold time, and the delay that hold cells add
source flow/settings.tcl
set_thread_count $thread_count

set database $::env(HOLD_DB)
set report_file $::env(HOLD_PATHS_REPORT)
set groups $::env(HOLD_PATH_GROUPS)
if {![file exists $database]} { error "hold-paths: $database is missing" }
if {[llength $groups] % 2} { error "hold-paths: groups must come as pairs of name and pin pattern" }

set corner [expr {[info exists ::env(HOLD_PATHS_CORNER)] ? $::env(HOLD_PATHS_CORNER) : "fast"}]
source flow/corner_liberty.tcl
define_corners $corner
read_corner_liberty $corner
read_db $database
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc

proc in_ps {seconds} { expr {$seconds * 1e12} }

# Earliest arrival of a clock at a register's clock pin
proc early_clock_arrival {pin} {
    set earliest ""
    set iterator [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$iterator has_next]} {
        set arrival [[$iterator next] arrival]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    $iterator finish
    return $earliest
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return "" }
    expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]]
          : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# One row per group, from the worst hold path into each endpoint
set lines {}
lappend lines "hold paths of $database at [dict get {slow SS fast FF} $corner], func mode, extracted parasitics; medians over each group's endpoints"
lappend lines [format "%-22s %5s %5s %7s %7s %6s %6s %6s %6s %8s %8s" group ends "with" launch capture "hold" \
    "data" "cells" slack "no cells" "no cells"]
lappend lines [format "%-22s %5s %5s %7s %7s %6s %6s %6s %6s %8s %8s" "" "" cells "clk ps" "clk ps" "ps" \
    "ps" "ps" "ps" "ps" "worst"]
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "hold-paths: no pin matches $pattern" }
    set figures [dict create launch {} capture {} hold {} data {} cells {} slack {} bare {}]
    set ends 0
    set delayed 0
    foreach pin $pins {
        set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path_end eq ""} continue
        incr ends
        set points [$path_end points]
        set start [[lindex $points 0] pin]
        if {[$start is_top_level_port]} {
            set launch [[lindex $points 0] arrival]
        } else {
            set path_pins [[$path_end path] pins]
            set clock_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $start] + 1}]]
            if {$clock_pin eq "" || [get_full_name [$clock_pin instance]] ne [get_full_name [$start instance]]} {
                error "hold-paths: no clock pin of [get_full_name [$start instance]] on the path"
            }
            set launch [early_clock_arrival $clock_pin]
        }
        set cell_delay 0.0
        set previous ""
        foreach point $points {
            set instance [[$point pin] instance]
            if {$previous ne "" && $instance ne "NULL" && [regexp {^hold[0-9]+$} [get_full_name $instance]]
                    && [sta::pin_direction [$point pin]] eq "output"} {
                set cell_delay [expr {$cell_delay + [$point arrival] - $previous}]
            }
            set previous [$point arrival]
        }
        if {$cell_delay > 0} { incr delayed }
        set arrival [$path_end data_arrival_time]
        dict lappend figures launch [in_ps $launch]
        dict lappend figures capture [in_ps [$path_end target_clk_arrival]]
        dict lappend figures hold [in_ps [$path_end margin]]
        dict lappend figures data [in_ps [expr {$arrival - $launch - $cell_delay}]]
        dict lappend figures cells [in_ps $cell_delay]
        dict lappend figures slack [in_ps [$path_end slack]]
        dict lappend figures bare [in_ps [expr {[$path_end slack] - $cell_delay}]]
    }
    if {!$ends} { error "hold-paths: no hold path ends at $pattern" }
    lappend lines [format "%-22s %5d %5d %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %8.1f %8.1f" $name $ends $delayed \
        {*}[lmap key {launch capture hold data cells slack bare} { median [dict get $figures $key] }] \
        [tcl::mathfunc::min {*}[dict get $figures bare]]]
}
lappend lines ""
lappend lines "launch: clock arrival at the launch register (the port's own arrival for an input); capture: clock"
lappend lines "arrival at the endpoint; hold: the check's hold time; data: launch to endpoint without the hold"
lappend lines "cells; cells: their delay; no cells: the slack less that delay, as a median and at worst."

foreach line $lines { puts "hold-paths: $line" }
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
