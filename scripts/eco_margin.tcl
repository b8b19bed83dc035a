# Setup margin of the collocated read path and room in the ECO area, on the routed layout
source flow/settings.tcl
set_thread_count $thread_count

proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set sdc_file [setting ECO_SDC $func_sdc]
set spef_file [setting ECO_SPEF ""]
set report_file [setting ECO_REPORT eco_margin.txt]
# The frozen layout keeps 100 ps for the range check. On the ECO layout the check has
# taken it, and the path must still meet setup (ECO_MARGIN = 0).
set margin [setting ECO_MARGIN 100.0]

set failures {}
proc fail {message} { lappend ::failures $message }
proc in_ps {seconds} { expr {$seconds * 1e12} }

source flow/corner_liberty.tcl
define_corners slow
read_corner_liberty slow
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# They are loaded ahead of the SDC, whose port budgets are taken at the registers' mean
# clock arrival when it is read. The plain extraction reaches timing only through a SPEF,
# so the session's own extraction runs with -for_timing.
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    source $platform_dir/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted in the session"
}

set ::clock_tree_built 1
read_sdc $sdc_file

# Registers of the group
# Bits 76 and 79 of the read data reach no lane (lane bit 76 is rebuilt by the crossbar and
# bit 79 is zero), so synthesis drops their capture and hold registers.
set unread_bits {76 79}
set sources {mv0 mode0 mv1 mode1 hold}
array set source_title {mv0 "half 0 MV" mode0 "half 0 mode" mv1 "half 1 MV" mode1 "half 1 mode" hold "hold register"}
foreach source $sources { set found($source) {} }
set lane_cells {}
set store ""
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(.*/)?u_vrf/g_reg\[\d+\]\.g_lane\[\d+\]\.value\[\d+\]} $name]} {
        lappend lane_cells $cell
    } elseif {[regexp {^((?:.*/)?u_col)/(?:.*[./])?u_col_(mv|mode)([01])/rdata\[(\d+)\]} $name -> store kind half bit]} {
        if {$kind eq "mode"} { incr bit 64 }
        lappend found($kind$half) [list $bit $cell]
    } elseif {[regexp {^((?:.*/)?u_col)/rd_hold_data\[(\d+)\]} $name -> store bit]} {
        lappend found(hold) [list $bit $cell]
    }
}
foreach source $sources {
    set low [expr {[string match mode* $source] ? 64 : 0}]
    set high [expr {[string match mv* $source] ? 63 : 95}]
    set expected($source) {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        if {$bit ni $unread_bits} { lappend expected($source) $bit }
    }
    set found($source) [lsort -integer -index 0 $found($source)]
    set missing [lmap bit $expected($source) { if {$bit in [lmap entry $found($source) { lindex $entry 0 }]} continue; set bit }]
    if {[llength $missing]} { fail "$source_title($source): no register for bits $missing" }
}
if {[llength $lane_cells] == 0} { fail "no lane registers under u_vrf" }
set hold_cells [lmap entry $found(hold) { lindex $entry 1 }]

# Worst path of every register bit
# A path end lives only until the next search, so just its figures are kept.
set targets [list "lane registers" $lane_cells "hold register" $hold_cells]
set rows {}
set worst {}
set group {}
set paths {}
foreach source $sources {
    foreach entry $found($source) {
        lassign $entry bit cell
        foreach {into ends} $targets {
            if {($source eq "hold" && $into eq "hold register") || ![llength $ends]} continue
            set path_end [lindex [find_timing_paths -path_delay max -from $cell -to $ends -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} {
                fail "[get_full_name $cell] has no path into the $into"
                lappend rows [list $source $bit $into "" ""]
                continue
            }
            set slack [in_ps [$path_end slack]]
            set end_pin [get_full_name [[$path_end path] pin]]
            lappend rows [list $source $bit $into $slack $end_pin]
            if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $cell $end_pin] }
            if {![dict exists $group $source $into] || $slack < [lindex [dict get $group $source $into] 1]} {
                dict set group $source $into [list $bit $slack]
            }
            dict incr paths "$source,$into"
        }
    }
}
if {![llength $worst]} { fail "no path of the group was found" }

# Logic depth, cell delay and wire delay of the data path
# The data path runs from the launch register's clock pin, whose arrival the path's points
# leave out, to the endpoint. An arc from a cell's input to its output is cell delay, the
# launch register's clock-to-output included, and an arc from a driver to a load is wire delay.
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

proc centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ECO area
# The rows north of the collocated macros, from their halo up, across the macros' span.
# Fillers are free room, tap cells are fixed and counted apart from the logic.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_col[./]} [string map {\\ ""} [$inst getName]]]} {
        lappend macro_boxes [$inst getBBox]
    }
}
if {[llength $macro_boxes] != 4} { fail "[llength $macro_boxes] collocated macros found, 4 expected" }
set area_density ""
if {[llength $macro_boxes]} {
    set left [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMax }]]
    set low [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]] + round($macro_halo * $dbu)}]
    set high [expr {$low + round($eco_depth * $dbu)}]

    # Row pieces inside the area on the site grid, by their bottom edge
    set pieces {}
    set site_count 0
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMin] >= $high || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set pitch [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set first [expr {max(0, ($left - $origin + $pitch - 1) / $pitch)}]
        set last [expr {min([$row getSiteCount], ($right - $origin) / $pitch) - 1}]
        if {$last < $first} continue
        dict set pieces [$box yMin] [list $origin $pitch $first $last [$box dy]]
        set row_height [$box dy]
        incr site_count [expr {$last - $first + 1}]
        set row_area [expr {$row_area + double($last - $first + 1) * $pitch * [$box dy]}]
    }

    array set used_area {logic 0.0 tap 0.0 filler 0.0}
    array set used_site {}
    foreach inst [expr {$row_area > 0 ? [$block getInsts] : {}}] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $low || [$box yMin] >= $high} continue
        set kind [expr {[$master isFiller] ? "filler" : ([$master getType] eq "CORE_WELLTAP" ? "tap" : "logic")}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {![dict exists $pieces $y]} continue
            lassign [dict get $pieces $y] origin pitch first last height
            set from [expr {max($first, ([$box xMin] - $origin) / $pitch)}]
            set to [expr {min($last, ([$box xMax] - $origin + $pitch - 1) / $pitch - 1)}]
            if {$to < $from} continue
            set used_area($kind) [expr {$used_area($kind) + double($to - $from + 1) * $pitch * $height}]
            if {$kind eq "filler"} continue
            for {set site $from} {$site <= $to} {incr site} { set used_site($y,$site) 1 }
        }
    }
    if {$row_area > 0} {
        set area_density [expr {100 * $used_area(logic) / $row_area}]
        set tap_density [expr {100 * ($used_area(logic) + $used_area(tap)) / $row_area}]
        set free_sites [expr {$site_count - [array size used_site]}]
        set free_area [expr {$free_sites * $pitch * $row_height / double($dbu) / $dbu}]
        if {$area_density > 100 * $eco_density} {
            fail [format "ECO area density %.1f%% over %.0f%%" $area_density [expr {100 * $eco_density}]]
        }
    } else {
        fail "no rows in the ECO area"
    }
}

# Report
set report [open $report_file w]
puts $report "Collocated read path at the slow corner, [file tail $sdc_file], parasitics $parasitics"
puts $report "Store $store, [llength $lane_cells] lane registers; bits $unread_bits are never read"
puts $report ""
puts $report [format "%-14s %-15s %9s %8s %6s %10s %4s" Source Into Registers Expected Paths "Worst ps" Bit]
set summary {}
foreach source $sources {
    foreach into {"lane registers" "hold register"} {
        if {$source eq "hold" && $into eq "hold register"} continue
        set count [expr {[dict exists $paths "$source,$into"] ? [dict get $paths "$source,$into"] : 0}]
        lassign [expr {[dict exists $group $source $into] ? [dict get $group $source $into] : {- ""}}] bit slack
        puts $report [format "%-14s %-15s %9d %8d %6d %10s %4s" $source_title($source) $into [llength $found($source)] \
            [llength $expected($source)] $count [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $bit]
        if {$slack ne ""} {
            lappend summary [format "%s to the %s: %d of %d bits, worst %.1f ps at bit %d" $source_title($source) $into \
                $count [llength $expected($source)] $slack $bit]
        }
    }
}

# The range check gates the avail bit, so its slack is listed apart.
puts $report ""
foreach row [lsearch -all -inline -index 1 $rows 78] {
    lassign $row source bit into slack end_pin
    if {$slack ne ""} { puts $report [format "Avail bit 78, %-13s to the %-15s %7.1f ps at %s" $source_title($source) $into $slack $end_pin] }
}

if {[llength $worst]} {
    lassign $worst worst_slack start_cell end_pin
    set path_end [lindex [find_timing_paths -path_delay max -from $start_cell -to [get_pins $end_pin] -group_path_count 1] 0]
    lassign [path_figures $path_end] depth cell_delay wire_delay
    set end_cell [[[$path_end path] pin] instance]
    lassign [centre $start_cell] start_x start_y
    lassign [centre $end_cell] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set total [expr {$cell_delay + $wire_delay}]
    puts $report ""
    puts $report [format "Worst path %.1f ps, from %s to %s" $worst_slack [get_full_name $start_cell] $end_pin]
    puts $report [format "  %d cells after the launch register; data path %.1f ps, cells %.1f ps (%.0f%%), wires %.1f ps (%.0f%%)" \
        $depth $total $cell_delay [expr {100 * $cell_delay / $total}] $wire_delay [expr {100 * $wire_delay / $total}]]
    puts $report [format "  start at (%.1f, %.1f) um, end at (%.1f, %.1f) um, %.1f um apart (Manhattan)" \
        $start_x $start_y $end_x $end_y $distance]
    close $report
    report_checks -path_delay max -from $start_cell -to [get_pins $end_pin] -format full_clock_expanded \
        -fields {input_pins slew capacitance fanout} -digits 1 >> $report_file
    set report [open $report_file a]
    puts [format "eco-margin: worst %.1f ps from %s to %s, %d cells, cells %.1f ps, wires %.1f ps, %.1f um apart" \
        $worst_slack [get_full_name $start_cell] $end_pin $depth $cell_delay $wire_delay $distance]
    if {$worst_slack < $margin} { fail [format "worst slack %.1f ps is under the %.0f ps margin" $worst_slack $margin] }
}

puts $report ""
puts $report [format "%-14s %4s %-15s %9s  %s" Source Bit Into "Slack ps" Endpoint]
foreach row $rows {
    lassign $row source bit into slack end_pin
    puts $report [format "%-14s %4d %-15s %9s  %s" $source_title($source) $bit $into \
        [expr {$slack eq "" ? "no path" : [format %.1f $slack]}] $end_pin]
}

if {$area_density ne ""} {
    set microns [expr {1.0 / $dbu}]
    set square [expr {$microns * $microns}]
    set area_line [format "ECO area (%.1f %.1f) to (%.1f %.1f) um: density %.1f%% without fillers and taps, %.1f%% with taps, %d of %d sites free (%.1f um2)" \
        [expr {$left * $microns}] [expr {$low * $microns}] [expr {$right * $microns}] [expr {$high * $microns}] \
        $area_density $tap_density $free_sites $site_count $free_area]
    puts $report ""
    puts $report $area_line
    puts $report [format "  rows %.1f um2, cells %.1f um2, taps %.1f um2, fillers %.1f um2" [expr {$row_area * $square}] \
        [expr {$used_area(logic) * $square}] [expr {$used_area(tap) * $square}] [expr {$used_area(filler) * $square}]]
    puts "eco-margin: $area_line"
}
close $report

foreach line $summary { puts "eco-margin: $line" }
if {[llength $failures]} {
    puts "eco-margin FAIL: [join $failures {; }]"
    exit 1
}
puts [format "eco-margin PASS: worst slack %.1f ps, margin %.0f ps; ECO area density %.1f%%, limit %.0f%%" \
    $worst_slack $margin $area_density [expr {100 * $eco_density}]]
exit 0
