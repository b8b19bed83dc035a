# Worst setup paths, grouped by the units where they start and end

proc unit_of {pin_name} {
    if {[string first / $pin_name] < 0} { return port }
    set head [lindex [split $pin_name /] 0]
    expr {[string match u_* $head] ? $head : "top"}
}

file mkdir $report_dir
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack > 1e20} continue
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $slack $start $end [unit_of $start] [unit_of $end]]
}
set rows [lsort -real -index 0 $rows]

set handle [open $report_dir/worst_paths.txt w]
puts $handle "Worst 20 setup endpoints (ps)"
puts $handle [format "%9s  %-10s %-10s  %s" slack from to path]
foreach row [lrange $rows 0 19] {
    lassign $row slack start end from to
    puts $handle [format "%9.1f  %-10s %-10s  %s -> %s" $slack $from $to $start $end]
}

puts $handle "\nBy start and end unit, over the worst 5000 endpoints of each path group"
puts $handle [format "%-10s %-10s %9s %9s %6s %9s" from to worst tns failing endpoints]
set groups {}
foreach row $rows {
    lassign $row slack start end from to
    set key [list $from $to]
    if {![dict exists $groups $key]} { dict set groups $key [list $slack 0.0 0 0] }
    lassign [dict get $groups $key] worst tns failing count
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
    dict set groups $key [list [expr {min($worst, $slack)}] $tns $failing [incr count]]
}
set ranked {}
dict for {key value} $groups { lappend ranked [concat $key $value] }
foreach row [lsort -real -index 2 $ranked] {
    lassign $row from to worst tns failing count
    puts $handle [format "%-10s %-10s %9.1f %9.1f %6d %9d" $from $to $worst $tns $failing $count]
}
close $handle

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/worst_paths_full.txt
puts "paths: [llength $rows] endpoints timed, worst 20 in $report_dir/worst_paths.txt"
