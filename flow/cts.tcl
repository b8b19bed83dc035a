# Clock tree, SRAM clocks on the register tree, timing and hold repair
source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/reports.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The platform prices clock wires at 51 ohm/um; the tree's trunks run on M5 to M7, and
# M5 (19 ohm/um) is the slowest of them.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers. They come off the clock now and go onto the register tree below.
# With the setting macro_clock_gates (off unless a layout's settings turn it on), each macro
# clock pin stays on the gate in front of it, and the gate's clock input comes off the clock
# instead; the gate then goes onto the register tree below, driving its pin through a clock
# buffer. A pin driven other than by a clock gate of its own stops the stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set macro_clock_gates [expr {[info exists macro_clock_gates] && $macro_clock_gates}]
set sram_clock_pins [sram_clock_pins]
if {$macro_clock_gates} {
    set pins_by_gate {}
    foreach iterm $sram_clock_pins {
        set net [$iterm getNet]
        set gate [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "macro clock gates: $pin_name is not driven by a clock gate"
        }
        set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
        if {[llength $loads] != 1} {
            error "macro clock gates: the gate [$gate getName] of $pin_name drives [llength $loads] pins"
        }
        dict set pins_by_gate $gate [list $iterm]
    }
    foreach gate [dict keys $pins_by_gate] { [$gate findITerm CLK] disconnect }
    puts "macro clock gates: [dict size $pins_by_gate] gates taken off the clock, each with its macro clock pin"
} else {
    foreach iterm $sram_clock_pins { $iterm disconnect }
}

# Clock cells
# From the south-west pin the far registers sit nine or ten buffer stages deep, which in
# LVT ends 25 ps past the 350 ps insertion budget. The tree and the clock gates are SLVT,
# about 15% faster at the slow corner, and the gates take the x2 drive, since each one
# drives its own subtree. They are a few hundred cells of the SLVT share.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock gates: $gates now [$gate_master getName]"

# Tree
# -max_skew bounds the skew that the builder may spend on timing.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -distance_between_buffers 120 -max_skew 60

# SRAM clocks
# Each SRAM gets a buffer of its own beside its clock pins. Of the ungated tree nets whose
# drivers stand nearest, the buffer takes the one that brings the pins closest to the
# registers' mean arrival at the slow corner.
proc ungated_tree_nets {block} {
    set nets {}
    set frontier [list [[$block findBTerm clk] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set times {}
foreach pin [clock_registers clk] {
    set time [pin_latency $pin clk slow]
    if {$time ne ""} { lappend times $time }
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set tree_nets [lrange [ungated_tree_nets $block] 1 end]
if {$macro_clock_gates} {
    # Clock arrival at each tree net's driver, from which a tap's result is predicted
    set tree_arrivals {}
    foreach net $tree_nets {
        set time [pin_latency [sta::db_to_sta_pin [[driver_of $net] findITerm Y]] clk slow]
        if {$time ne ""} { dict set tree_arrivals $net $time }
    }
}
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
if {![info exists sram_candidates]} { set sram_candidates 8 }

set sram_buffer_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set index 0
set pins_by_sram {}
if {$macro_clock_gates} {
    # Each gate is a group of its own: its macro clock pin, driven through a buffer, and the
    # gate beside the buffer, whose clock input takes the tap. The tap then counts the
    # gate's delay and the buffer's.
    dict for {gate iterms} $pins_by_gate { dict set pins_by_sram $gate $iterms }
} else {
    foreach iterm $sram_clock_pins { dict lappend pins_by_sram [$iterm getInst] $iterm }
}
set lead [expr {[info exists sram_clock_lead] ? $sram_clock_lead : 0.0}]
dict for {group iterms} $pins_by_sram {
    set inst [[lindex $iterms 0] getInst]
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $sram_buffer_offset}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $sram_buffer_offset}]
    }
    set name "sram_clock_[incr index]"
    set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    if {$macro_clock_gates} {
        # gate -> buffer -> pin; the gate stands beside the buffer, away from the macro
        set gate $group
        set gate_net [[lindex $iterms 0] getNet]
        foreach iterm $iterms { $iterm disconnect }
        [$buffer findITerm A] connect $gate_net
        set spacing [expr {round(0.5 * $dbu)}]
        if {$buffer_x < [$macro_box xMin]} {
            set gate_x [expr {$buffer_x - $spacing - [[$gate getMaster] getWidth]}]
        } else {
            set gate_x [expr {$buffer_x + [[$buffer getMaster] getWidth] + $spacing}]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
        set tap_input [$gate findITerm CLK]
    } else {
        set tap_input [$buffer findITerm A]
    }
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    lassign [[$tap_input getInst] getLocation] tap_x tap_y

    set ranked {}
    foreach candidate $tree_nets {
        lassign [[driver_of $candidate] getLocation] x y
        lappend ranked [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $candidate]
    }
    set ranked [lsort -integer -index 0 $ranked]
    if {$macro_clock_gates} {
        # The gate and its buffer put a macro pin about two stages below its tap, so the
        # nearest nets, mostly leaves, would clock it late. The nearest net gives the delay
        # from a tap's driver to the pin; with it, every net's result is predicted, and the
        # best predicted, a little wire counted, are tried.
        set nearest [lindex $ranked 0 1]
        $tap_input connect $nearest
        estimate_parasitics -placement
        set offset [expr {[pin_latency [sta::db_to_sta_pin [lindex $iterms 0]] clk slow] - [dict get $tree_arrivals $nearest]}]
        $tap_input disconnect
        set predicted {}
        foreach entry $ranked {
            lassign $entry distance candidate
            if {![dict exists $tree_arrivals $candidate]} continue
            set gap [expr {[dict get $tree_arrivals $candidate] + $offset - $register_mean + $lead}]
            lappend predicted [list [expr {abs($gap) + 0.1 * $distance / double($dbu)}] $distance $candidate]
        }
        set ranked [lmap entry [lsort -real -index 0 $predicted] { lrange $entry 1 2 }]
    }
    set best ""
    foreach entry [lrange $ranked 0 [expr {$sram_candidates - 1}]] {
        lassign $entry distance candidate
        if {[$tap_input getNet] ne "NULL"} { $tap_input disconnect }
        $tap_input connect $candidate
        estimate_parasitics -placement
        set gap [expr {[pin_latency [sta::db_to_sta_pin [lindex $iterms 0]] clk slow] - $register_mean}]
        if {$best eq "" || abs($gap + $lead) < abs($best_gap + $lead)} {
            set best $candidate
            set best_gap $gap
            set best_distance $distance
        }
    }
    $tap_input disconnect
    $tap_input connect $best
    if {$macro_clock_gates} {
        puts [format "sram clock: %s through %s on %s, %.1f um away, %+.1f ps from the registers' mean" \
            "[$inst getName]/[[[lindex $iterms 0] getMTerm] getName]" [$group getName] [$best getName] [expr {$best_distance / double($dbu)}] $best_gap]
    } else {
        puts [format "sram clock: %s on %s, %.1f um away, %+.1f ps from the registers' mean" [$inst getName] \
            [$best getName] [expr {$best_distance / double($dbu)}] $best_gap]
    }
}

# Constraints with the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_sdc $func_sdc
estimate_parasitics -placement

# Scan chains in clock-tree order
# The chain list from placement is written anew with the final order.
restitch_scan_chains $scan_chain_count $::env(FLOW_DIR)/scan_chains.txt
estimate_parasitics -placement
report_stage 4_cts_tree $::env(FLOW_DIR)/reports

# Electrical repair
# The scan enable tree was kept whole through placement; its long nets now get buffered.
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
}
repair_design

# Timing repair
# Hold cells before the SRAMs' shared pins can break slew limits, so the limits are
# repaired once more after hold.
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design

# Legalization
detailed_placement
check_placement

# Supply pins of the cells added in this stage
global_connect

estimate_parasitics -placement
report_stage 4_cts $::env(FLOW_DIR)/reports

write_db $::env(FLOW_DIR)/4_cts.odb
