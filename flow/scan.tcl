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
