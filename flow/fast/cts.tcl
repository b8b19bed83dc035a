# Clock tree of the 1 GHz grade: the stage of flow/cts.tcl with the SRAM clock pins placed
# sram_clock_lead ahead of the registers' mean arrival instead of at it. It is a copy,
# since the released layouts' scripts stay as they are.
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
set sram_clock_pins [sram_clock_pins]
foreach iterm $sram_clock_pins { $iterm disconnect }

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
# drivers stand nearest, the buffer takes the one that brings the pins closest to
# sram_clock_lead ahead of the registers' mean arrival at the slow corner. Every SRAM input
# needs 55 ps of derated hold, and a macro clocked after the registers that drive it needs
# hold cells on every input; clocked ahead of them, it needs few, and its reads gain the
# lead too.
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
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
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

set sram_buffer_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set index 0
set pins_by_sram {}
foreach iterm $sram_clock_pins { dict lappend pins_by_sram [$iterm getInst] $iterm }
dict for {inst iterms} $pins_by_sram {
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
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED

    set ranked {}
    foreach candidate $tree_nets {
        lassign [[driver_of $candidate] getLocation] x y
        lappend ranked [list [expr {abs($x - $buffer_x) + abs($y - $pin_y)}] $candidate]
    }
    set best ""
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$sram_candidates - 1}]] {
        lassign $entry distance candidate
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $candidate
        estimate_parasitics -placement
        set gap [expr {[pin_latency [sta::db_to_sta_pin [lindex $iterms 0]] clk slow] - $register_mean}]
        if {$best eq "" || abs($gap + $sram_clock_lead) < abs($best_gap + $sram_clock_lead)} {
            set best $candidate
            set best_gap $gap
            set best_distance $distance
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts [format "sram clock: %s on %s, %.1f um away, %+.1f ps from the registers' mean" [$inst getName] \
        [$best getName] [expr {$best_distance / double($dbu)}] $best_gap]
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
