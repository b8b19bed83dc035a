# Metal-only ECO: the partner rules of the gather's issue stage, on spare gates of the spare base
source flow/settings.tcl
set route_thread_count 8
set_thread_count $route_thread_count
source flow/corners.tcl
read_db $::env(START_DIR)/6_final.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix partner

# Instances by their plain names
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
proc instance {name} {
    if {![dict exists $::instances $name]} { error "metal: no instance $name" }
    dict get $::instances $name
}
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal: [$inst getName]/$pin is not connected" }
    $iterm getNet
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "metal: [$net getName] has no driver"
}

# Issue registers and the data pins of their enable muxes
# Synthesis built each register's enable as an AO22 or AO32 after the register: one term
# holds the register's own output (an inverter on QN) and the other the enable and the new
# value. The data pin is the pin of the second term that is not the enable, which is shared
# by all the muxes. Code bit 10 is the exception: its mux merged with the enable's decode into
# an OA33 ahead of an inverter, with the inverted code bit on pin B2.
proc own_output {register net} {
    set qn [net_of $register QN]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq $qn} { return 1 }
        set cell [[driver_of $net] getInst]
        if {![regexp {^(INV|BUF|CKINV|HB)} [[$cell getMaster] getName]]} { return 0 }
        set net [net_of $cell A]
    }
    return 0
}

proc data_pin {register_name} {
    set register [instance $register_name]
    set mux [[driver_of [net_of $register D]] getInst]
    set master [[$mux getMaster] getName]
    if {[regexp {^AO(22|32)x} $master -> kind]} {
        set terms [expr {$kind eq "22" ? {{A1 A2} {B1 B2}} : {{A1 A2 A3} {B1 B2}}}]
        foreach term $terms {
            set own 0
            foreach pin $term { if {[own_output $register [net_of $mux $pin]]} { set own 1 } }
            if {$own} continue
            lappend candidates [list $mux $term]
        }
        if {[llength $candidates] != 1} { error "metal: $register_name has no single data term" }
        return [list {*}[lindex $candidates 0] true]
    }
    if {[string match INV* $master]} {
        set gate [[driver_of [net_of $mux A]] getInst]
        if {[string match OA33x* [[$gate getMaster] getName]] && [own_output $register [net_of $gate A1]]} {
            return [list $gate B2 inverted]
        }
    }
    error "metal: the enable of $register_name is a $master, which the script does not know"
}

# The enable is the net that the data terms of all the muxes share.
proc resolve_data {registers} {
    set terms {}
    set uses [dict create]
    foreach name $registers {
        lassign [data_pin $name] mux pins polarity
        lappend terms [list $name $mux $pins $polarity]
        if {[llength $pins] > 1} {
            foreach net [lsort -unique [lmap pin $pins { net_of $mux $pin }]] { dict incr uses [$net getName] }
        }
    }
    set result [dict create]
    foreach entry $terms {
        lassign $entry name mux pins polarity
        set data {}
        foreach pin $pins {
            set net [net_of $mux $pin]
            if {[llength $pins] > 1 && [dict get $uses [$net getName]] > 2} continue
            lappend data $pin
        }
        if {[llength $data] == 0} { error "metal: no data pin on the mux of $name" }
        dict set result $name [list $mux $data $polarity [net_of $mux [lindex $data 0]]]
    }
    return $result
}

set code_registers {}
for {set bit 0} {$bit < 20} {incr bit} { lappend code_registers "u_mem/u_gather/issue_code\[$bit\]\$_DFFE_PP_" }
set field_registers {}
foreach field {x y w_m1 h_m1} {
    for {set bit 0} {$bit < 5} {incr bit} { lappend field_registers "u_mem/u_gather/issue_$field\[$bit\]\$_DFFE_PP_" }
}
set all_data [resolve_data [concat $code_registers $field_registers]]
set code_data [dict filter $all_data key *issue_code*]
set field_data [dict filter $all_data key *issue_\[xywh\]*]
if {[dict size $code_data] != 20 || [dict size $field_data] != 20} { error "metal: registers of the issue stage missing" }
foreach {name entry} [concat $code_data $field_data] {
    lassign $entry mux pins polarity net
    puts "metal: $name data [$mux getName]/[join $pins /] [$net getName] $polarity"
}

# Signals of the logic
# A signal is an existing net with its polarity, or a gate of the fix by name.
set signals [dict create]
foreach field {x y w_m1 h_m1} {
    for {set bit 0} {$bit < 5} {incr bit} {
        lassign [dict get $field_data "u_mem/u_gather/issue_$field\[$bit\]\$_DFFE_PP_"] mux pins polarity net
        dict set signals ${field}$bit [list $net $polarity]
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 5} {incr bit} {
        set code_bit [expr {5 * $lane + $bit}]
        lassign [dict get $code_data "u_mem/u_gather/issue_code\[$code_bit\]\$_DFFE_PP_"] mux pins polarity net
        dict set signals c${lane}_$bit [list $net $polarity]
    }
}

# Start of a net's chain of buffers and inverters, with the polarity there
proc source_tap {net polarity} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set cell [[driver_of $net] getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(INV|BUF|CKINV|HB)} $master]} { return [list $net $polarity] }
        if {[regexp {^(INV|CKINV)} $master]} { set polarity [expr {$polarity eq "true" ? "inverted" : "true"}] }
        set net [net_of $cell A]
    }
    error "metal: no start of the chain of [$net getName]"
}

# Logic of the fix
# vertical = |(x & h_m1) and horizontal = |(y & w_m1), each as two AOI22, a NAND2 and a NAND3.
# Per lane, r marks codes 28 to 30 (c4 c3 c2 and not c1 c0), and each output bit is
# r ? new : c, three gates deep from the code bits:
#   new4 = new3 = 0, new2 = c1 | (c0 & ~horizontal), new1 = (c1 & horizontal) | (~c1 & ~c0),
#   new0 = (c1 | c0) ? ~horizontal : vertical
# which give 28 -> 3 or 2, 29 -> 0 or 5 and 30 -> 6 or 5, and leave every other code as it is.
# An AO21 whose B input stays on its tie serves as AND2.
set gates {}
foreach {name a b} {vertical x h_m1 horizontal y w_m1} {
    lappend gates [list ${name}_low AOI22x1 [list A1 ${a}0 A2 ${b}0 B1 ${a}1 B2 ${b}1]]
    lappend gates [list ${name}_mid AOI22x1 [list A1 ${a}2 A2 ${b}2 B1 ${a}3 B2 ${b}3]]
    lappend gates [list ${name}_top NAND2x1 [list A ${a}4 B ${b}4]]
    lappend gates [list $name NAND3x1 [list A ${name}_low B ${name}_mid C ${name}_top]]
}
lappend gates [list horizontal_n INVx1 [list A horizontal]]
for {set lane 0} {$lane < 4} {incr lane} {
    set c "c${lane}_"
    set l "l${lane}_"
    set east [expr {[lindex [dict get $signals ${c}0] 1] eq "inverted"}]
    lappend gates [list ${l}high NAND3x1 [list A ${c}4 B ${c}3 C ${c}2]]
    lappend gates [list ${l}both AO21x1 [list A1 ${c}1 A2 ${c}0]]
    lappend gates [list ${l}r NOR2x1 [list A ${l}high B ${l}both]]
    lappend gates [list ${l}rn OR2x2 [list A ${l}high B ${l}both]]
    lappend gates [list ${l}o4 XOR2x1 [list A ${c}4 B ${l}r]]
    lappend gates [list ${l}o3 XOR2x1 [list A ${c}3 B ${l}r]]
    lappend gates [list ${l}new2 AO21x1 [list A1 ${c}0 A2 horizontal_n B ${c}1]]
    lappend gates [list ${l}none NOR2x1 [list A ${c}1 B ${c}0]]
    lappend gates [list ${l}new1 AO21x1 [list A1 ${c}1 A2 horizontal B ${l}none]]
    lappend gates [list ${l}o2 AO22x1 [list A1 ${l}r A2 ${l}new2 B1 ${l}rn B2 ${c}2]]
    lappend gates [list ${l}o1 AO22x1 [list A1 ${l}r A2 ${l}new1 B1 ${l}rn B2 ${c}1]]
    if {!$east} {
        lappend gates [list ${l}some OR2x2 [list A ${c}1 B ${c}0]]
        lappend gates [list ${l}new0 AO22x1 [list A1 ${l}some A2 horizontal_n B1 ${l}none B2 vertical]]
        lappend gates [list ${l}o0 AO22x1 [list A1 ${l}r A2 ${l}new0 B1 ${l}rn B2 ${c}0]]
        continue
    }

    # Code bit 10 arrives inverted at a mux beside the sequencer, 150 um east of the lane's
    # other muxes. Its o0 is made there, inverted from the inverted bit, with its own copy of
    # r fed by the code bits where their buffer chains to the gather start, since they reach
    # the gather 250 ps later.
    set s "s${lane}_"
    for {set bit 1} {$bit < 5} {incr bit} {
        lassign [dict get $signals ${c}$bit] net polarity
        dict set signals ${s}$bit [source_tap $net $polarity]
    }
    lappend gates [list vertical_east BUFx2 [list A vertical]]
    lappend gates [list horizontal_east BUFx2 [list A horizontal]]
    lappend gates [list vertical_east_n INVx1 [list A vertical_east]]
    lappend gates [list ${l}high_east NAND3x1 [list A ${s}4 B ${s}3 C ${s}2]]
    lappend gates [list ${l}both_east NOR2x1 [list A ${s}1_inverted B ${c}0_inverted]]
    lappend gates [list ${l}r_east NOR2x1 [list A ${l}high_east B ${l}both_east]]
    lappend gates [list ${l}rn_east OR2x2 [list A ${l}high_east B ${l}both_east]]
    lappend gates [list ${l}some_east NAND2x1 [list A ${s}1_inverted B ${c}0_inverted]]
    lappend gates [list ${l}none_east AO21x1 [list A1 ${s}1_inverted A2 ${c}0_inverted]]
    lappend gates [list ${l}new0_n AO22x1 [list A1 ${l}some_east A2 horizontal_east B1 ${l}none_east \
        B2 vertical_east_n]]
    lappend gates [list ${l}o0 AO22x1 [list A1 ${l}r_east A2 ${l}new0_n B1 ${l}rn_east B2 ${c}0_inverted]]
}

# Polarity
# Code bit 10 arrives inverted: its inverter is the net itself, the true bit takes a spare
# inverter, and its output takes another.
set logic {}
set aliases [dict create]
set inverted_inputs [dict create]
foreach gate $gates {
    lassign $gate name function pins
    set new_pins {}
    foreach {pin signal} $pins {
        if {[regexp {^(.*)_inverted$} $signal -> raw] && [dict exists $signals $raw]} {
            if {[lindex [dict get $signals $raw] 1] ne "inverted"} { error "metal: $raw is not inverted" }
            lappend new_pins $pin $raw
            continue
        }
        if {[dict exists $signals $signal] && [lindex [dict get $signals $signal] 1] eq "inverted"} {
            if {$function eq "INVx1"} {
                dict set aliases $name [lindex [dict get $signals $signal] 0]
                set new_pins {}
                break
            }
            if {![dict exists $inverted_inputs $signal]} {
                dict set inverted_inputs $signal 1
                lappend logic [list ${signal}_true INVx1 [list A $signal]]
            }
            set signal ${signal}_true
        }
        lappend new_pins $pin $signal
    }
    if {![dict exists $aliases $name]} { lappend logic [list $name $function $new_pins] }
}
set outputs {}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 5} {incr bit} {
        set register "u_mem/u_gather/issue_code\[[expr {5 * $lane + $bit}]\]\$_DFFE_PP_"
        lassign [dict get $code_data $register] mux pins polarity
        set source l${lane}_o$bit
        if {$polarity eq "inverted" && $bit != 0} {
            lappend logic [list ${source}_inverted INVx1 [list A $source]]
            set source ${source}_inverted
        }
        lappend outputs [list $source $mux $pins]
    }
}

# Where each gate wants to be
# The code bits and record fields sit at the muxes that they fed, as do the outputs, since
# their long wires from the sequencer end there anyway. A gate moves to the mean of its inputs
# and its loads, a few times over, a mux counting three times so that outputs stay beside it.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set place [dict create]
foreach {name entry} [concat $code_data $field_data] {
    lassign $entry mux pins polarity net
    dict set mux_of [$net getName] $mux
}
dict for {signal entry} $signals {
    set net [lindex $entry 0]
    if {[dict exists $mux_of [$net getName]]} {
        dict set place $signal [location [dict get $mux_of [$net getName]]]
    } else {
        dict set place $signal [location [[driver_of $net] getInst]]
    }
}
dict for {name net} $aliases { dict set place $name [location [dict get $mux_of [$net getName]]] }
set loads [dict create]
foreach gate $logic {
    lassign $gate name function pins
    foreach {pin signal} $pins { dict lappend loads $signal $name }
}
foreach entry $outputs {
    lassign $entry source mux pins
    dict lappend loads $source @[$mux getName] @[$mux getName] @[$mux getName]
    dict set place @[$mux getName] [location $mux]
}
foreach gate $logic { dict set place [lindex $gate 0] {0 0} }
for {set round 0} {$round < 20} {incr round} {
    foreach gate $logic {
        lassign $gate name function pins
        set points {}
        foreach {pin signal} $pins { lappend points [dict get $place $signal] }
        if {[dict exists $loads $name]} {
            foreach load [dict get $loads $name] { lappend points [dict get $place $load] }
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Spares: free gates of the pool by function, either threshold
set pool [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([A-Za-z0-9]+)_(R|SL)_\d+$} [$inst getName] -> function vt]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$output ne "" && [$output getNet] ne "NULL"} continue
    dict lappend pool $function $inst
}
set used [dict create]
set mapped [dict create]
foreach gate $logic {
    lassign $gate name function pins
    lassign [dict get $place $name] want_x want_y
    set best ""
    foreach inst [dict get $pool $function] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [location $inst] x y
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "metal: no free spare $function for $name" }
    set inst [lindex $best 1]
    dict set used [$inst getName] $name
    dict set mapped $name $inst
}

# Routes of the whole design, updated for the edits at the end
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Connections
# Each reused input leaves its tie net; a tie net left without loads keeps its tie cell.
set touched [dict create]
set new_nets [dict create]
proc signal_net {signal} {
    global signals aliases new_nets block prefix
    if {[dict exists $signals $signal]} { return [lindex [dict get $signals $signal] 0] }
    if {[dict exists $aliases $signal]} { return [dict get $aliases $signal] }
    if {![dict exists $new_nets $signal]} { dict set new_nets $signal [odb::dbNet_create $block ${prefix}_$signal] }
    dict get $new_nets $signal
}
foreach gate $logic {
    lassign $gate name function pins
    set inst [dict get $mapped $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm connect [signal_net $name]
    }
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set touched [$old getName] $old
        }
        set net [signal_net $signal]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
}
foreach entry $outputs {
    lassign $entry source mux pins
    set net [signal_net $source]
    foreach pin $pins {
        set iterm [$mux findITerm $pin]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    dict set touched [$net getName] $net
}
puts "metal: [dict size $mapped] spare gates used, [dict size $new_nets] nets added, [dict size $touched] nets changed"

# Slew on the changed nets
# A changed net whose loads see more than 380 ps at SS on placement estimates gets a spare
# BUFx2 at the centre of its loads more than 10 um from its driver, and those loads move to
# the buffer; two rounds at most. The estimates read about 10% above the extracted slews,
# whose limit is 320 ps, and a buffer on a code bit costs the path more than the slew saves.
proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return $slew
}

proc free_spare {function want_x want_y} {
    global pool used
    set best ""
    foreach inst [dict get $pool $function] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [location $inst] x y
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "metal: no free spare $function" }
    lindex $best 1
}

set buffered 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set slow_nets [dict create]
    dict for {name inst} $mapped {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [regexp {^spare_\d+_(high|low)_} [$net getName]]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[pin_slew $pin] > 380.0} { dict set slow_nets [$net getName] $net }
        }
    }
    if {[dict size $slow_nets] == 0} break
    dict for {net_name net} $slow_nets {
        lassign [location [[driver_of $net] getInst]] driver_x driver_y
        set far {}
        set all {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend all $iterm
            lassign [location [$iterm getInst]] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 10 * $dbu} { lappend far $iterm }
        }
        if {[llength $far] == 0} { set far $all }
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [location [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [free_spare BUFx2 [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
        set gate buffer$buffered
        dict set used [$buffer getName] $gate
        dict set mapped $gate $buffer
        set output [odb::dbNet_create $block ${prefix}_$gate]
        dict set new_nets $gate $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        set tie [[$buffer findITerm A] getNet]
        if {$tie ne "NULL"} { dict set touched [$tie getName] $tie }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        dict set touched [$output getName] $output
        dict set touched $net_name $net
        lappend logic [list $gate BUFx2 [list A $net_name]]
        puts "metal: $net_name buffered by [$buffer getName] for [llength $far] loads"
        incr buffered
    }
}

# Changed paths before routing, on placement estimates
set used_pins [get_pins -of_objects [get_cells [lmap inst [dict values $mapped] { $inst getName }]] \
    -filter "direction == output"]
estimate_parasitics -placement
proc changed_slack {side corner} {
    set path [find_timing_paths -through $::used_pins -path_delay $side -corner $corner]
    if {$path eq ""} { error "metal: no $side path through the fix at $corner" }
    get_property $path slack
}
report_checks -through $used_pins -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $report_dir/metal_paths_estimate.txt
set estimate [format "setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
    [changed_slack max slow] [changed_slack min fast] [changed_slack min slow]]
puts "metal: changed paths before routing, $estimate"

# Routing of the changed nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement
detailed_route -check_only -output_drc $report_dir/metal_drc.rpt
set markers [drt::detailed_route_num_drvs]
write_db $::env(FLOW_DIR)/6_metal.odb

# Record of the edit
set clusters [dict create]
dict for {name inst} $mapped {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    dict incr clusters $cluster
}
set handle [open $report_dir/metal_changes.txt w]
puts $handle "spare gates used [dict size $mapped], nets added [dict size $new_nets], nets changed [dict size $touched]"
puts $handle "changed paths before routing: $estimate"
puts $handle "DRC markers after routing: $markers"
puts $handle ""
puts $handle "spares by cluster"
foreach cluster [lsort [dict keys $clusters]] { puts $handle "  $cluster [dict get $clusters $cluster]" }
puts $handle ""
puts $handle "gates"
foreach gate $logic {
    set inst [dict get $mapped [lindex $gate 0]]
    lassign [location $inst] x y
    puts $handle [format "  %-20s %-24s %-26s %7.2f %7.2f" [lindex $gate 0] [[$inst getMaster] getName] [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle ""
puts $handle "nets changed"
foreach name [lsort [dict keys $touched]] { puts $handle "  $name" }
close $handle
puts "metal: DRC markers $markers, [dict size $mapped] spare gates used in [dict size $clusters] clusters, [dict size $touched] nets changed"
