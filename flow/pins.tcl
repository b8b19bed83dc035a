# Pins by interface and edge, bus bits in order

# Ports whose names match the patterns, in pattern order, then by name and bit.
proc ports_in_order {block patterns} {
    set ordered {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            if {![regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit]} { set base $name }
            if {$bit eq ""} { set bit -1 }
            lappend found [list $name $base $bit]
        }
        foreach entry [lsort -index 1 [lsort -integer -index 2 $found]] {
            lappend ordered [lindex $entry 0]
        }
    }
    return $ordered
}

# Spreads the pins evenly over the free spans of one edge, on the layer's tracks.
# Spans are {begin end} in um along the edge, from south or west.
proc place_edge_pins {edge layer_name spans pins} {
    global pin_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    set die [$block getDieArea]

    set free 0.0
    foreach span $spans { set free [expr {$free + [lindex $span 1] - [lindex $span 0]}] }
    set step [expr {$free / [llength $pins]}]
    set offset [expr {$step / 2}]
    set used {}
    foreach pin $pins {
        set along $offset
        foreach span $spans {
            lassign $span begin end
            if {$along <= $end - $begin} break
            set along [expr {$along - ($end - $begin)}]
        }
        set target [expr {round(($begin + $along) * $dbu)}]
        set best ""
        foreach track $tracks {
            if {$track in $used} continue
            if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
        }
        lappend used $best
        set position [expr {double($best) / $dbu}]
        set width [expr {double([$layer getWidth]) / $dbu}]
        switch $edge {
            left { set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $position] }
            right { set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $position] }
            bottom { set location [list $position [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] }
            top { set location [list $position [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] }
        }
        set size [expr {$edge in {left right} ? [list $pin_length $width] : [list $width $pin_length]}]
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
        set offset [expr {$offset + $step}]
    }
}

# Spans of an edge that no macro touching that edge covers, with the halo kept free.
proc free_spans {edge begin end} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set near [expr {round($dbu)}]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $edge {
            left { set touches [expr {abs([$box xMin] - [$core xMin]) < $near}]; set low [$box yMin]; set high [$box yMax] }
            right { set touches [expr {abs([$box xMax] - [$core xMax]) < $near}]; set low [$box yMin]; set high [$box yMax] }
            bottom { set touches [expr {abs([$box yMin] - [$core yMin]) < $near}]; set low [$box xMin]; set high [$box xMax] }
            top { set touches [expr {abs([$box yMax] - [$core yMax]) < $near}]; set low [$box xMin]; set high [$box xMax] }
        }
        if {$touches} {
            lappend covered [list [expr {$low / double($dbu) - $macro_halo}] [expr {$high / double($dbu) + $macro_halo}]]
        }
    }
    set spans {}
    set from $begin
    foreach range [lsort -real -index 0 $covered] {
        lassign $range low high
        if {$low > $from} { lappend spans [list $from [expr {min($low, $end)}]] }
        set from [expr {max($from, $high)}]
    }
    if {$from < $end} { lappend spans [list $from $end] }
    return $spans
}

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]
set die_width [expr {[$pin_die dx] / double($pin_dbu)}]
set die_height [expr {[$pin_die dy] / double($pin_dbu)}]
set corner_keepout 2.0

# Core clock at the south-west corner, where the SoC's tree ends
place_edge_pins bottom $pin_layer_horizontal_edge {{1.0 3.0}} clk

# West edge, south to north: resets and test, AXI4-Lite, entropy decoder
set west_pins [ports_in_order $pin_block {
    rst_n lite_rst_n scan_en scan_in* scan_out* lite_phase
    s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*
    ed_valid ed_ready ed_data*
}]
place_edge_pins left $pin_layer_vertical_edge [free_spans left $corner_keepout [expr {$die_height - $corner_keepout}]] $west_pins

# East edge, southern two thirds: motion compensation results
set east_pins [ports_in_order $pin_block {mc_valid mc_ready mc_data*}]
place_edge_pins right $pin_layer_vertical_edge [free_spans right $corner_keepout [expr {$die_height * 2 / 3}]] $east_pins

# South edge: AXI4 manager, read channels nearest the collocated store
set south_pins [ports_in_order $pin_block {
    m_axi_ar* m_axi_r* m_axi_aw* m_axi_w* m_axi_b*
}]
place_edge_pins bottom $pin_layer_horizontal_edge [free_spans bottom 5.0 [expr {$die_width - $corner_keepout}]] $south_pins

set unplaced {}
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: ports without a place: $unplaced" }
puts "pins: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south, clk south-west"
