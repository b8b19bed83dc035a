# ECO: collocated range check on the frozen routed layout
source flow/settings.tcl
set route_thread_count 8
set_thread_count $route_thread_count
source flow/corners.tcl
read_db $::env(FROZEN_DIR)/6_final.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_prefix eco_col_check
set eco_vt SL
set eco_cells {}
set eco_nets {}
set touched_nets {}
set removed_fillers {}

# Capture registers
# SDFH has only QN, so every check input is the inverted bit (n = ~v).
proc capture_output {wrapper bit} {
    global block
    set name "u_mem/u_col/$wrapper/rdata\[$bit\]\$_DFF_P_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no capture register $name" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco: $name drives nothing" }
    return $net
}

proc add_net {name} {
    global block eco_prefix eco_nets
    set net [odb::dbNet_create $block "${eco_prefix}_$name"]
    lappend eco_nets $net
    return $net
}

# One cell of the check, placed in the nearest gap that fillers hold
proc add_cell {function name pins} {
    global db block eco_prefix eco_vt eco_cells touched_nets
    set master [$db findMaster ${function}_ASAP7_75t_$eco_vt]
    if {$master eq "NULL"} { error "eco: no cell ${function}_ASAP7_75t_$eco_vt" }
    set inst [odb::dbInst_create $block $master "${eco_prefix}_$name"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    place_in_gap $inst
    lappend eco_cells $inst
    return $inst
}

# ECO area
# The rows north of the collocated macros, as the floorplan reserved them
set col_left ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {u_mem\\/u_col\\/*} [$inst getName]]} continue
    set box [$inst getBBox]
    if {$col_left eq ""} {
        lassign [list [$box xMin] [$box xMax] [$box yMax]] col_left col_right col_top
    }
    set col_left [expr {min($col_left, [$box xMin])}]
    set col_right [expr {max($col_right, [$box xMax])}]
    set col_top [expr {max($col_top, [$box yMax])}]
}
if {$col_left eq ""} { error "eco: no collocated macros" }
set eco_low [expr {$col_top + round($macro_halo * $dbu)}]
set eco_high [expr {$eco_low + round($eco_depth * $dbu)}]
puts [format "eco: ECO area %.1f %.1f %.1f %.1f" [expr {double($col_left) / $dbu}] [expr {double($eco_low) / $dbu}] \
    [expr {double($col_right) / $dbu}] [expr {double($eco_high) / $dbu}]]

# Fillers of the ECO area, read once; a removed one is only marked
set fillers {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $col_left || [$box xMax] > $col_right || [$box yMin] < $eco_low || [$box yMax] > $eco_high} continue
    lappend fillers [list [$box xMin] [$box xMax] [$box yMin] $inst [$inst getName]]
}
set filler_gone [dict create]

# Target: the mean place of the cells that drive the new cell's inputs. The gap is the
# nearest run of abutting fillers in one row of the ECO area that is at least as wide as
# the cell.
proc place_in_gap {inst} {
    global dbu fillers filler_gone removed_fillers
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![$other isOutputSignal] || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { error "eco: [$inst getName] has no placed neighbour" }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set width [[$inst getMaster] getWidth]

    for {set radius [expr {3 * $dbu}]} {$radius <= 30 * $dbu} {incr radius [expr {3 * $dbu}]} {
        set rows {}
        foreach entry $fillers {
            lassign $entry x_low x_high y filler name
            if {abs($x_low - $target_x) > $radius || abs($y - $target_y) > $radius} continue
            if {[dict exists $filler_gone $name]} continue
            dict lappend rows $y [list $x_low $x_high $filler]
        }
        set best ""
        dict for {y row_fillers} $rows {
            set run {}
            set run_end ""
            foreach entry [lsort -integer -index 0 $row_fillers] {
                lassign $entry x_low x_high filler
                if {$run_end eq "" || $x_low != $run_end} {
                    set run {}
                    set run_low {}
                }
                lappend run $filler
                lappend run_low $x_low
                set run_end $x_high
                set run_start [lindex $run_low 0]
                if {$run_end - $run_start < $width} continue
                set x [expr {$run_end - $width}]
                set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $run]
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "eco: no gap in the ECO area for [$inst getName] within 30 um" }

    # The cell takes the right end of the run; the fillers that it covers go.
    lassign $best cost x y run
    set orient [[lindex $run 0] getOrient]
    foreach filler $run {
        if {[[$filler getBBox] xMax] > $x} {
            set name [$filler getName]
            lappend removed_fillers $name
            dict set filler_gone $name 1
            odb::dbInst_destroy $filler
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Loads that only carry the scan chain stay on the register's own output.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
    if {![regexp {^(BUF|HB)} $master]} { return 0 }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { return 0 }
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
    }
    return 1
}

# A capture register's output runs far east to the vector registers, which makes it slow
# where the check taps it. A buffer beside the register takes over those loads, so the
# register drives only the check, the buffer and its scan link.
proc isolate {net name} {
    global buffer_master
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
    }
    set far [add_net ${name}_far]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $far
    }
    add_cell $buffer_master ${name}_buffer [list A $net Y $far]
    return [llength $loads]
}
set buffer_master BUFx4f

# Routes of the whole design, updated for the edits at the end
set route_layers M2-M7
set_routing_layers -signal $route_layers -clock M5-M7
global_route -start_incremental

# Range check, one half at a time
# A component v is outside -16384..16384 when v[15] != v[14] and v[15] | (v[13:0] != 0).
# On the inverted bits the second term is a NAND of n[15] and n[13:0].
set moved_loads 0
foreach half {0 1} {
    set mv_wrapper "g_half\[$half\].g_half$half.u_col_mv$half"
    set mode_wrapper "g_half\[$half\].g_half$half.u_col_mode$half"
    set outside {}
    foreach part {0 1 2 3} {
        set base [expr {16 * $part}]
        set bits {}
        for {set bit 0} {$bit < 16} {incr bit} {
            set net [capture_output $mv_wrapper [expr {$base + $bit}]]
            incr moved_loads [isolate $net h${half}_mv[expr {$base + $bit}]]
            lappend bits $net
        }
        set tag "h${half}_p$part"
        set low0 [add_net ${tag}_low0]
        set low1 [add_net ${tag}_low1]
        set low2 [add_net ${tag}_low2]
        set large [add_net ${tag}_large]
        set sign [add_net ${tag}_sign]
        add_cell AND5x1 ${tag}_and0 [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] \
            D [lindex $bits 3] E [lindex $bits 4] Y $low0]
        add_cell AND5x1 ${tag}_and1 [list A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] \
            D [lindex $bits 8] E [lindex $bits 9] Y $low1]
        add_cell AND5x1 ${tag}_and2 [list A [lindex $bits 10] B [lindex $bits 11] C [lindex $bits 12] \
            D [lindex $bits 13] E [lindex $bits 15] Y $low2]
        add_cell NAND3x1 ${tag}_nand [list A $low0 B $low1 C $low2 Y $large]
        add_cell XOR2x1 ${tag}_xor [list A [lindex $bits 15] B [lindex $bits 14] Y $sign]
        lappend outside $sign $large
    }

    # A list fails when it is used and either of its components is outside.
    set list_bad {}
    foreach list {0 1} {
        lassign [lrange $outside [expr {4 * $list}] [expr {4 * $list + 3}]] sign_x large_x sign_y large_y
        set tag "h${half}_l$list"
        set inside [add_net ${tag}_inside]
        set bad [add_net ${tag}_bad]
        add_cell AOI22x1 ${tag}_aoi [list A1 $sign_x A2 $large_x B1 $sign_y B2 $large_y Y $inside]
        set use [capture_output $mode_wrapper [expr {8 + $list}]]
        incr moved_loads [isolate $use h${half}_use$list]
        add_cell NOR2x1 ${tag}_nor [list A $use B $inside Y $bad]
        lappend list_bad $bad
    }

    # The inverted avail bit takes both failures in; its functional loads move to the gate.
    set avail [capture_output $mode_wrapper 14]
    set checked [add_net h${half}_avail]
    set loads {}
    foreach iterm [$avail getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $checked
        incr moved_loads
    }
    add_cell OR3x4 h${half}_avail_gate [list A $avail B [lindex $list_bad 0] C [lindex $list_bad 1] Y $checked]
    lappend touched_nets $avail
}
puts [format "eco: %d cells added, %d nets added, %d loads moved, %d fillers removed" \
    [llength $eco_cells] [llength $eco_nets] $moved_loads [llength $removed_fillers]]

# Routing of the changed nets
# A net whose pins changed loses its wires, so the router draws it anew.
set rerouted [lsort -unique [concat $touched_nets $eco_nets]]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set markers [drt::detailed_route_num_drvs]

# Fill of the gaps that the cells left
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set markers [drt::detailed_route_num_drvs]

write_db $::env(FLOW_DIR)/6_eco.odb

# Record of the edit
set handle [open $report_dir/eco_changes.txt w]
puts $handle "cells added [llength $eco_cells]"
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "fillers removed [llength $removed_fillers]"
foreach name $removed_fillers { puts $handle "  $name" }
puts $handle "nets rerouted [llength $rerouted]"
foreach net $rerouted { puts $handle "  [$net getName]" }
close $handle
puts "eco: DRC markers $markers, [llength $eco_cells] cells added, [llength $removed_fillers] fillers removed, [llength $rerouted] nets rerouted"
