# Scan insertion on the database: flop swap, location-ordered chains, scan enable tree

# Every DFFHQNxN has the scan twin SDFHxN with the same QN output.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc signal_iterms {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $pins
}

# The swap keeps each register's name, place and nets, and ties SE to scan_en.
# odb cannot swap between masters with different pins, so each flop is rebuilt.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins [signal_iterms $inst]
        $inst rename "${name}__plain"
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# First stages of the reset synchronizers: flops whose D comes from an asynchronous
# input through buffers or inverters alone.
proc synchronizer_first_stages {block ports} {
    set firsts {}
    set frontier {}
    foreach port $ports { lappend frontier [port_net $block $port] }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend firsts [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return [lsort -unique $firsts]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains are horizontal bands of equal flop count, each walked in a serpentine over
# strips of strip_height um, starting at the west end where the scan pins are.
proc stitch_scan_chains {chain_count strip_height chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($strip_height * $dbu)}]

    set placed {}
    foreach inst [scan_flops $block] {
        lassign [inst_centre $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set total [llength $placed]
    set firsts [synchronizer_first_stages $block {rst_n lite_rst_n}]

    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set start 0
    set handle [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set band [lrange $placed $start [expr {$start + $length - 1}]]
        incr start $length

        set bottom [lindex $band 0 2]
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set row [expr {($y - $bottom) / $strip}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $key]
        }
        set order {}
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $entry 0]
        }

        # A chain that ends on a synchronizer's first stage would put a metastable
        # value straight onto scan_out, so that flop moves one place up the chain.
        set last [lindex $order end]
        if {[$last getName] in $firsts} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getId]"]
                $output connect $previous
            }
        }

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out_port getNet]
        $out_port disconnect
        if {$tied ne "NULL"} { remove_tie_net $tied }
        $out_port connect $previous

        puts $handle "chain $chain length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
        foreach inst $order { puts $handle "  [$inst getName]" }
    }
    close $handle
    puts "scan: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}]"
}

# The RTL ties scan_out low; the tie cell goes once its net drives nothing else.
proc remove_tie_net {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# scan_en fans out to every scan flop and clock gate: a tree of buffers, each with at
# most leaf_fanout loads, split by location so that each buffer serves one patch.
# The tree is marked dont_touch, because timing-driven placement otherwise tears it
# down and rebuffers the net as if it were timed.
proc split_by_location {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_by_location [lrange $sorted $half end] $limit]
}

proc build_scan_enable_tree {leaf_fanout buffer_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $buffer_master]
    set root [port_net $block scan_en]

    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_centre [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }

    set tree {}
    set level 0
    while {[llength $loads] > $leaf_fanout} {
        set drivers {}
        set group_index 0
        foreach group [split_by_location $loads $leaf_fanout] {
            set name "scan_enable_${level}_$group_index"
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set net [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            lappend drivers [list [$buffer findITerm A] $x $y]
            incr group_index
        }
        set loads $drivers
        incr level
    }
    foreach object $tree { $object setDoNotTouch 1 }
    puts "scan: scan_en tree of $level levels, [expr {[llength $tree] / 2}] buffers"
}

# Chains in clock-tree order
# Stitched by location, a chain passes from one clock gate's flops to another's every few
# flops. Their clocks share little of the tree, the derates on the rest outweigh the
# clock-to-QN margin over the SI hold time at the fast corner, and each such link took
# delay cells. Once the tree is built, the chains are re-stitched in its depth-first
# order: the flops of one clock gate, or of one ungated leaf, follow one another, and
# sibling subtrees come nearest first from the scan ports in the south-west corner.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_loads {net} {
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            lappend cells $inst
        }
    }
    list $flops $cells
}

# Every scan flop under a clock net
proc clock_sinks {net} {
    lassign [clock_loads $net] flops cells
    foreach inst $cells { lappend flops {*}[clock_sinks [output_net $inst]] }
    return $flops
}

proc group_centre {flops} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

# Groups of flops in tree order, each the flops of one clock gate or of one ungated leaf
proc clock_groups {net} {
    lassign [clock_loads $net] flops cells
    set branches {}
    if {[llength $flops]} { lappend branches [list $flops] }
    foreach inst $cells {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [clock_sinks [output_net $inst]]
            if {[llength $gated]} { lappend branches [list $gated] }
        } else {
            set branch [clock_groups [output_net $inst]]
            if {[llength $branch]} { lappend branches $branch }
        }
    }

    set ordered {}
    set x 0
    set y 0
    while {[llength $branches]} {
        set best 0
        set best_distance ""
        set index 0
        foreach branch $branches {
            lassign [group_centre [lindex $branch 0]] entry_x entry_y
            set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set branch [lindex $branches $best]
        lappend ordered {*}$branch
        lassign [group_centre [lindex $branch end]] x y
        set branches [lreplace $branches $best $best]
    }
    return $ordered
}

# The flops of one group, each next the nearest one to the last
proc nearest_path {flops x y} {
    set left {}
    foreach inst $flops { lappend left [list $inst {*}[inst_centre $inst]] }
    set path {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend path $inst
        set left [lreplace $left $best $best]
    }
    return $path
}

# The net that feeds the chain's first SI past the port buffers, and the pin or port
# that the chain's last QN drives towards scan_out
proc chain_head_net {block chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [output_net [$iterm getInst]] }
        }
        if {$next eq "NULL"} { error "scan: scan_in\[$chain\] reaches no SI pin" }
        set net $next
    }
}

# The walk back from scan_out stops at the first net that also has other loads, since
# those are functional and must stay on the old flop.
proc chain_tail_load {block chain} {
    set load [$block findBTerm "scan_out\[$chain\]"]
    set net [$load getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { error "scan: scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $load }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { error "scan: scan_out\[$chain\] is driven by $master" }
        set load [$inst findITerm A]
        set net [$load getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1 || [llength [$net getBTerms]]} { return $load }
    }
}

# Buffers and inverters left without a load once the SI pins have moved
proc remove_unloaded_drivers {nets} {
    set removed 0
    foreach net $nets {
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loaded 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set loaded 1 }
            }
            if {$loaded} break
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    return $removed
}

proc restitch_scan_chains {chain_count chain_file} {
    set block [ord::get_db_block]
    set firsts [synchronizer_first_stages $block {rst_n lite_rst_n}]

    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend heads [chain_head_net $block $chain]
        lappend tails [chain_tail_load $block $chain]
    }

    set order {}
    set x 0
    set y 0
    foreach group [clock_groups [port_net $block clk]] {
        set path [nearest_path $group $x $y]
        lassign [inst_centre [lindex $path end]] x y
        lappend order {*}$path
    }
    set total [llength $order]
    if {$total != [llength [scan_flops $block]]} {
        error "scan: the clock tree reaches $total of [llength [scan_flops $block]] scan flops"
    }

    set old_nets {}
    foreach inst $order {
        set iterm [$inst findITerm SI]
        dict set old_nets [$iterm getNet] 1
        $iterm disconnect
    }

    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set start 0
    set wire 0
    set handle [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set chain_order [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # As in the first stitching, a synchronizer's first stage never ends a chain.
        set last [lindex $chain_order end]
        if {[$last getName] in $firsts} {
            set chain_order [lreplace $chain_order end-1 end $last [lindex $chain_order end-1]]
        }

        set previous [lindex $heads $chain]
        set previous_inst ""
        foreach inst $chain_order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $output connect $previous
            }
            if {$previous_inst ne ""} {
                lassign [inst_centre $previous_inst] from_x from_y
                lassign [inst_centre $inst] to_x to_y
                incr wire [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
            }
            set previous_inst $inst
        }

        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous

        puts $handle "chain $chain length [llength $chain_order] in scan_in\[$chain\] out scan_out\[$chain\]"
        foreach inst $chain_order { puts $handle "  [$inst getName]" }
    }
    close $handle

    set removed [remove_unloaded_drivers [dict keys $old_nets]]
    puts [format "scan: %d flops re-stitched in clock-tree order, %d chains of %d to %d, links %.0f um, %d buffers freed" \
        $total $chain_count $base [expr {$base + ($extra > 0)}] [expr {$wire / double([$block getDbUnitsPerMicron])}] $removed]
}
