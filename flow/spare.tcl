# Spare base: a pool of spare gates in filler gaps of the routed ECO layout
source flow/settings.tcl
set route_thread_count 8
set_thread_count $route_thread_count
read_db $::env(START_DIR)/6_final.odb
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Cluster content
# Every cluster holds the same gates. RVT has one of each kind, a hold buffer included, and a
# second inverter, NOR2 and AO22; SLVT repeats the kinds that a fix on a short path would use.
# AO22 serves as a multiplexer where the select comes in both polarities. A metal-only change
# cannot swap a threshold, so the fast ones must already stand there. No flops: a tied clock
# pin would be an unclocked register, and a clocked one would add sinks to the kept clock tree.
set cluster_content {
    INVx1 R INVx1 R BUFx2 R HB1xp67 R NAND2x1 R NAND3x1 R NOR2x1 R NOR2x1 R AO21x1 R AO22x1 R AO22x1 R
    AOI22x1 R OAI22x1 R OR2x2 R XOR2x1 R
    INVx1 SL NAND2x1 SL NOR2x1 SL AO21x1 SL AO22x1 SL OR2x2 SL XOR2x1 SL
}
set site_pitch 29.4
set tie_fanout 12

# NAND inputs are tied high and all others low, so that an unused input of a reused NAND or
# NOR already holds its non-controlling value.
proc tie_value {function} { expr {[string match NAND* $function] ? "high" : "low"} }

# Standard-cell area
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
    }
    return ""
}

# A site that falls on a macro moves to the nearest point beside it.
proc free_site {x y} {
    for {set tries 0} {$tries < 4} {incr tries} {
        set box [in_macro $x $y]
        if {$box eq ""} { return [list $x $y] }
        lassign $box x0 y0 x1 y1
        set step [expr {$::dbu}]
        set options [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
            [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
        set best ""
        foreach option $options {
            lassign $option ox oy
            if {$ox < $::core_x0 || $ox > $::core_x1 || $oy < $::core_y0 || $oy > $::core_y1} continue
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $ox $oy] }
        }
        if {$best eq ""} { return "" }
        lassign $best distance x y
    }
    return ""
}

set sites {}
proc add_site {x y kind} {
    set spot [free_site $x $y]
    if {$spot eq ""} { return 0 }
    lassign $spot x y
    set clearance [expr {$::site_pitch * $::dbu / 4}]
    foreach site $::sites {
        if {abs([lindex $site 0] - $x) < $clearance && abs([lindex $site 1] - $y) < $clearance} { return 0 }
    }
    lappend ::sites [list $x $y $kind]
    return 1
}

# ECO area north of the collocated macros, with a cluster of twice the content
set col_left ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {u_mem\\/u_col\\/*} [$inst getName]]} continue
    set box [$inst getBBox]
    if {$col_left eq ""} { lassign [list [$box xMin] [$box xMax] [$box yMax]] col_left col_right col_top }
    set col_left [expr {min($col_left, [$box xMin])}]
    set col_right [expr {max($col_right, [$box xMax])}]
    set col_top [expr {max($col_top, [$box yMax])}]
}
if {$col_left eq ""} { error "spare: no collocated macros" }
add_site [expr {($col_left + $col_right) / 2}] [expr {$col_top + $halo + round($eco_depth * $dbu / 2)}] eco

# Control logic at half the pitch
# A square of half the pitch gets a cluster of its own when it holds at least ten control
# registers: the gather's address and availability stage, the sequencer's fetch and dispatch,
# and the list unit's issue and staging control.
set control_pattern {^(u_mem/u_gather/(issue_|read_|above_rd_|left_rd_|diag_rd_|scratch_r|bank_conflict)|u_seq/(fetch_pc|target|operand_|flags|select_|state|pending|conflict_q|resolving|capture_|macro_|buf_count|send_last|end_reason|halted|read_error)|u_list/(?!lanes_a_q|lanes_b_q|stage_lanes|u_median/stage_vectors|stage_match))}
set half [expr {round($site_pitch * $dbu / 2)}]
set control_count [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    if {![regexp $control_pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    dict incr control_count [list [expr {($x - $core_x0) / $half}] [expr {($y - $core_y0) / $half}]]
}
dict for {square count} $control_count {
    if {$count < 10} continue
    lassign $square i j
    add_site [expr {$core_x0 + $i * $half + $half / 2}] [expr {$core_y0 + $j * $half + $half / 2}] control
}

# Grid over the core
set columns [expr {int(ceil(($core_x1 - $core_x0) / ($site_pitch * $dbu)))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / ($site_pitch * $dbu)))}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        add_site [expr {$core_x0 + round(($i + 0.5) * ($core_x1 - $core_x0) / $columns)}] \
            [expr {$core_y0 + round(($j + 0.5) * ($core_y1 - $core_y0) / $rows)}] grid
    }
}
set kinds [dict create]
foreach site $sites { dict incr kinds [lindex $site 2] }
puts "spare: [llength $sites] clusters ([dict get $kinds grid] on the grid, [dict get $kinds control] over control logic, [dict get $kinds eco] in the ECO area)"

# Fillers by row, sorted by x; a removed one is only marked
set filler_rows [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getName]]
}
dict for {y row_fillers} $filler_rows { dict set filler_rows $y [lsort -integer -index 0 $row_fillers] }
set row_ys [lsort -integer [dict keys $filler_rows]]
set filler_gone [dict create]
set removed_fillers 0

# The cell goes into the run of abutting fillers nearest the site that is wide enough; it takes
# the run's end nearest the site, and the fillers that it covers go.
proc place_near {inst site_x site_y} {
    global dbu filler_rows row_ys filler_gone removed_fillers
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set radius [expr {2 * $dbu}]} {$radius <= 16 * $dbu} {incr radius [expr {2 * $dbu}]} {
        foreach y $row_ys {
            if {abs($y - $site_y) > $radius} continue
            set row_fillers [dict get $filler_rows $y]
            set start [lsearch -bisect -integer -index 0 $row_fillers [expr {$site_x - $radius}]]
            if {$start < 0} { set start 0 }
            set run {}
            set run_start ""
            set run_end ""
            for {set index $start} {$index < [llength $row_fillers]} {incr index} {
                lassign [lindex $row_fillers $index] x_low x_high filler name
                if {$x_low > $site_x + $radius} break
                if {[dict exists $filler_gone $name] || ($run_end ne "" && $x_low != $run_end)} {
                    set run {}
                    set run_start ""
                    set run_end ""
                    if {[dict exists $filler_gone $name]} continue
                }
                if {$run_start eq ""} { set run_start $x_low }
                lappend run [list $x_low $x_high $filler $name]
                set run_end $x_high
                if {$run_end - $run_start < $width} continue
                foreach x [list $run_start [expr {$run_end - $width}]] {
                    set cost [expr {abs($x + $width / 2 - $site_x) + abs($y - $site_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $run] }
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "spare: no gap within 16 um of [format {%.1f %.1f} [um $site_x] [um $site_y]]" }
    lassign $best cost x y run
    set orient [[lindex $run 0 2] getOrient]
    foreach entry $run {
        lassign $entry x_low x_high filler name
        if {$x_high <= $x || $x_low >= $x + $width} continue
        dict set filler_gone $name 1
        odb::dbInst_destroy $filler
        incr removed_fillers
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Clusters
set spare_cells {}
set tie_cells {}
set tie_nets {}
set cluster_index 0
set cluster_rows {}
foreach site $sites {
    lassign $site site_x site_y kind
    set tag [format spare_%02d $cluster_index]
    set content [expr {$kind eq "eco" ? [concat $cluster_content $cluster_content] : $cluster_content}]
    set inputs [dict create high {} low {}]
    set count [dict create]
    set cells {}
    foreach {function vt} $content {
        set master [$db findMaster ${function}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "spare: no cell ${function}_ASAP7_75t_$vt" }
        set key ${function}_$vt
        dict incr count $key
        set inst [odb::dbInst_create $block $master ${tag}_${key}_[dict get $count $key]]
        place_near $inst $site_x $site_y
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { dict lappend inputs [tie_value $function] $iterm }
        }
    }

    # Ties, each within the fanout limit
    # A tie's net is named apart from the cell: a netlist reader refuses a cell and a net of one name.
    foreach value {high low} {
        set pins [dict get $inputs $value]
        set master [$db findMaster [expr {$value eq "high" ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_R]
        set pin_name [expr {$value eq "high" ? "H" : "L"}]
        for {set first 0; set index 1} {$first < [llength $pins]} {incr first $tie_fanout; incr index} {
            set tie [odb::dbInst_create $block $master ${tag}_tie_${value}_$index]
            place_near $tie $site_x $site_y
            set net [odb::dbNet_create $block ${tag}_${value}_$index]
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
            lappend tie_cells $tie
            lappend tie_nets $net
        }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend cluster_rows [list $tag $kind [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength $cells]]
    lappend spare_cells {*}$cells
    incr cluster_index
}
puts "spare: [llength $spare_cells] spare cells and [llength $tie_cells] ties placed, $removed_fillers fillers removed"

# Routing of the tie nets
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
global_route -end_incremental
global_connect
detailed_route -output_drc $report_dir/spare_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill of what the cells left of the gaps
filler_placement -prefix SPARE_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/spare_drc.rpt
set markers [drt::detailed_route_num_drvs]

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

# Pool report
# Distance from every placed standard cell to the nearest cluster centre
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach row $cluster_rows {
        set distance [expr {hypot([lindex $row 2] - $x, [lindex $row 3] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
set by_kind [dict create]
set area 0
foreach inst [concat $spare_cells $tie_cells] {
    set master [$inst getMaster]
    dict incr by_kind [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAP* [$master getName]]} { incr placed }
}
set handle [open $report_dir/spare_pool.txt w]
puts $handle [format "clusters %d, spare gates %d, ties %d, area %.2f um2, placed standard cells %d (spares %.2f%%)" \
    [llength $cluster_rows] [llength $spare_cells] [llength $tie_cells] $area $placed \
    [expr {100.0 * [llength $spare_cells] / ($placed - [llength $spare_cells] - [llength $tie_cells])}]]
puts $handle [format "farthest placed cell from a cluster centre: %.1f um (%s)" [um $farthest] $farthest_cell]
puts $handle "fillers removed $removed_fillers, tie nets routed [llength $tie_nets], DRC markers $markers"
puts $handle ""
puts $handle "cells by type"
foreach name [lsort [dict keys $by_kind]] { puts $handle [format "  %-24s %5d" $name [dict get $by_kind $name]] }
puts $handle ""
puts $handle "clusters (centre in um)"
foreach row $cluster_rows {
    lassign $row tag kind x y count
    puts $handle [format "  %s %-8s %7.1f %7.1f %3d cells" $tag $kind [um $x] [um $y] $count]
}
close $handle
puts [format "spare: DRC markers %d, %d clusters, %d spare gates, %d ties, farthest cell %.1f um" $markers \
    [llength $cluster_rows] [llength $spare_cells] [llength $tie_cells] [um $farthest]]
