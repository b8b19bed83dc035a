# Setup endpoints under a slack threshold on a placed layout at SS, one row per endpoint,
# and the worst path of named groups
#
# GROUP_DB    the placed database
# GROUP_SDC   the functional constraints to time it with
# GROUP_LIMIT the slack threshold in ps: every endpoint below it gets a row
# GROUP_NAMED a Tcl file that sets `named`, a list of {name from to}: each is a pattern
#             for get_pins (or get_ports when it starts with "port:"), or "" for any
# GROUP_TSV   the table written: slack, start, end, start unit, end unit, depth, cell ps,
#             wire ps, then the named groups' rows, each led by "named"
# Clocks are ideal before the tree, so the launch register's clock-to-output is the first
# point's arrival less the launching edge, and an input port's first point is its budget.
source flow/settings.tcl
set_thread_count $thread_count
source flow/libs.tcl
read_db $::env(GROUP_DB)
read_sdc $::env(GROUP_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
source $::env(GROUP_NAMED)

proc in_ps {seconds} { expr {$seconds * 1e12} }

# Unit of a start or end point: the top-level instance, and the unit inside it when it has one
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set parts [split [get_full_name [$pin instance]] /]
    if {[llength $parts] < 2} { return top }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} { append unit /[lindex $parts 1] }
    return $unit
}

# Depth, cell delay and wire delay of a path's data part. The first point is the launch
# register's output or the input port; an arc into a cell output is cell delay, the rest
# is wire.
proc figures {path_end} {
    set points [$path_end points]
    set first [lindex $points 0]
    set cell 0.0
    if {![[$first pin] is_top_level_port]} {
        set cell [expr {[$first arrival] - [in_edge $path_end]}]
    }
    set wire 0.0
    set depth 0
    set previous [$first arrival]
    foreach point [lrange $points 1 end] {
        set step [expr {[$point arrival] - $previous}]
        set previous [$point arrival]
        if {[sta::pin_direction [$point pin]] eq "output" && ![[$point pin] is_top_level_port]} {
            incr depth
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
    }
    list $depth [format %.1f [in_ps $cell]] [format %.1f [in_ps $wire]]
}

# The launching edge with its latency: the latest edge of the launching clock at or before
# the first point's arrival
proc in_edge {path_end} {
    set clock [$path_end source_clk]
    if {$clock eq "NULL" || $clock eq ""} { return 0.0 }
    set period [$clock period]
    set first [[lindex [$path_end points] 0] arrival]
    set rise [lindex [$clock waveform] 0]
    expr {$rise + floor(($first - $rise) / $period) * $period + [$path_end source_clk_latency]}
}

proc start_name {path_end} {
    set pin [[lindex [$path_end points] 0] pin]
    expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]}
}

proc row {path_end} {
    set start_pin [[lindex [$path_end points] 0] pin]
    set end_pin [[$path_end path] pin]
    concat [format %.1f [in_ps [$path_end slack]]] [list [start_name $path_end] [get_full_name $end_pin] \
        [unit_of $start_pin] [unit_of $end_pin]] [figures $path_end]
}

set limit [expr {$::env(GROUP_LIMIT) * 1e-12}]
set table [open $::env(GROUP_TSV) w]
set count 0
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(GROUP_LIMIT) -sort_by_slack] {
    set end_name [get_full_name [[$path_end path] pin]]
    if {[dict exists $seen $end_name] || [$path_end slack] >= $limit} continue
    dict set seen $end_name 1
    puts $table [join [row $path_end] \t]
    incr count
}

proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            set matched [get_ports -quiet [string range $pattern 5 end]]
        } else {
            set matched [get_pins -quiet $pattern]
        }
        if {![llength $matched]} { error "path-groups: nothing matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}
set missing {}
foreach entry $named {
    lassign $entry name from to
    set options {}
    if {$from ne ""} { lappend options -from [objects $from] }
    if {$to ne ""} { lappend options -to [objects $to] }
    set path_ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        lappend missing $name
        continue
    }
    puts $table [join [concat named [list $name] [row [lindex $path_ends 0]]] \t]
}
close $table
puts "path-groups: $count endpoints under $::env(GROUP_LIMIT) ps with [file tail $::env(GROUP_SDC)], [expr {[llength $named] - [llength $missing]}] named paths"
if {[llength $missing]} {
    puts "path-groups FAIL: no timed path for [join $missing {, }]"
    exit 1
}
exit 0
