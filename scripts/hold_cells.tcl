# Hold cells of a layout by the endpoints they delay, with their area and power
source flow/settings.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$::env(FLOW_DIR)/6_final.odb"}]
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]
if {![file exists $database]} { error "hold-cells: $database is missing" }

# Slow corner alone
source flow/corner_liberty.tcl
define_corners slow
read_corner_liberty slow

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $func_sdc

source $platform_dir/setRC.tcl
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Hold cells
# The repair names its delay buffers hold<N>. Other buffers that happen to have an HB
# master (resized by the electrical repair) are counted apart.
set hold_cells {}
set other_delay_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells $inst
    } elseif {[string match HB* $master]} {
        incr other_delay_cells
    }
}
if {![llength $hold_cells]} { error "hold-cells: no cell named hold* in $database" }

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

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

# Endpoints past a cell: the first pins behind its chain of buffers and inverters, and
# output ports
proc endpoints_of {inst} {
    set pins {}
    set frontier [list [output_net $inst]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend frontier [output_net $load]
            } else {
                lappend pins [list pin $iterm]
            }
        }
    }
    return $pins
}

proc endpoint_class {endpoint} {
    lassign $endpoint kind object
    if {$kind eq "port"} { return output }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} { return sram }
    set name [$master getName]
    if {[string match ICG* $name]} {
        return [expr {$pin eq "SE" ? "scan_enable" : ($pin eq "ENA" ? "gate_enable" : "other")}]
    }
    if {[string match *DFF* $name] || [string match SDF* $name]} {
        switch -- $pin {
            SI { return scan_in }
            SE { return scan_enable }
            D { return data }
        }
    }
    return other
}

# Clock leaf and clock gate of a flop
# The leaf is the net on the CLK pin. The gate is the first clock gate met on the way
# back to the clock port through the tree's buffers and inverters.
proc clock_leaf {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc clock_gate {leaf} {
    global gate_cache
    if {[info exists gate_cache($leaf)]} { return $gate_cache($leaf) }
    set net $leaf
    set gate ungated
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            set gate "driven by $master"
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set gate_cache($leaf) $gate
    return $gate
}

# Launch flop of the worst hold path into a flop pin, and how the two flops share the tree
# Register group of an instance: its name without bit indices and register suffixes
proc register_group {name} {
    regsub {\$_.*$} [string map {\\ {}} $name] {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    return $name
}

proc macro_group {name} {
    foreach {pattern label} {*u_ucode* microcode *u_nbr/g_bank* "above-row store" *u_col/* "collocated store"
                             *u_scratch/* scratch} {
        if {[string match $pattern $name]} { return $label }
    }
    return $name
}

proc flop_relation {iterm} {
    global relation_cache launch_group
    if {[info exists relation_cache($iterm)]} { return $relation_cache($iterm) }
    set relation no_flop_launch
    set launch_group($iterm) "no flop"
    set pin [sta::db_to_sta_pin $iterm]
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        set start [get_property [lindex $paths 0] startpoint]
        set start_inst [sta::sta_to_db_inst [$start instance]]
        if {$start_inst ne "NULL"} { set launch_group($iterm) [register_group [$start_inst getName]] }
        if {$start_inst ne "NULL" && [[$start_inst getMaster] getType] eq "CORE"
                && [clock_leaf $start_inst] ne "NULL"} {
            set launch_leaf [clock_leaf $start_inst]
            set capture_leaf [clock_leaf [$iterm getInst]]
            if {$launch_leaf eq $capture_leaf} {
                set relation same_leaf
            } elseif {[clock_gate $launch_leaf] eq [clock_gate $capture_leaf]} {
                set relation same_gate
            } else {
                set relation other_gate
            }
        }
    } else {
        set relation untimed
    }
    set relation_cache($iterm) $relation
    return $relation
}

# Power, functional mode
# No activity file is read: the tool's default input activity, propagated through the
# logic, with scan_en held at 0 by the functional SDC.
set scene [sta::cmd_scene]
foreach inst $hold_cells {
    set power([$inst getName]) [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
}

# Power on the workload, from the sign-off power check's table of instances (TT), if given
set workload_table [expr {[info exists ::env(HOLD_POWER_TABLE)] ? $::env(HOLD_POWER_TABLE) : ""}]
if {$workload_table ne ""} {
    set handle [open $workload_table]
    gets $handle header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "hold-cells: $workload_table has an unexpected header"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[regexp {^hold[0-9]+$} [lindex $fields 0]]} { set workload([lindex $fields 0]) [lindex $fields 5] }
    }
    close $handle
    foreach inst $hold_cells {
        if {![info exists workload([$inst getName])]} {
            error "hold-cells: [$inst getName] is not in $workload_table"
        }
    }
}

# Shift paths
# With scan_en left free, as the flow repairs it, the paths into SI and SE are timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Tally
set class_names {
    scan_in      "scan-in (SI)"
    scan_enable  "scan enable (SE)"
    data         "functional D"
    sram         "SRAM macro pins"
    gate_enable  "clock-gate enables"
    output       "output ports"
    other        "other"
    several      "several classes"
}
set relation_names {
    same_leaf      "same clock leaf"
    same_gate      "same clock gate, other leaf"
    other_gate     "other clock gate"
    no_flop_launch "launched by no flop"
    untimed        "no hold path"
    mixed          "mixed"
}
foreach key [concat [dict keys $class_names] [dict keys $relation_names]] {
    set count($key) 0
    set area($key) 0.0
    set watts($key) 0.0
    set workload_watts($key) 0.0
}
set endpoints_seen {}

set group_rows {}
foreach inst $hold_cells {
    set classes {}
    set relations {}
    set groups {}
    foreach endpoint [endpoints_of $inst] {
        set class [endpoint_class $endpoint]
        dict set classes $class 1
        dict set endpoints_seen $class [lindex $endpoint 1] 1
        if {$class in {scan_in data}} { dict set relations [flop_relation [lindex $endpoint 1]] 1 }
        lassign $endpoint kind object
        if {$kind eq "port"} {
            dict set groups "port $object" 1
        } else {
            set group [register_group [[$object getInst] getName]]
            if {$class eq "sram"} {
                set group "[macro_group $group] [regsub {\[.*$} [[$object getMTerm] getName] {}]"
                flop_relation $object
            }
            if {$class in {scan_in data sram}} { append group " from [set ::launch_group($object)]" }
            dict set groups $group 1
        }
    }
    set keys [dict keys $classes]
    if {[llength $keys] == 1} {
        set class [lindex $keys 0]
    } elseif {[llength $keys] == 0} {
        set class other
    } else {
        set class several
    }
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_power $power([$inst getName])
    set tallies [list $class]
    if {$class in {scan_in data}} {
        set relation [expr {[dict size $relations] == 1 ? [lindex [dict keys $relations] 0] : "mixed"}]
        lappend tallies $class/$relation
    }
    set group [expr {[dict size $groups] == 1 ? [lindex [dict keys $groups] 0] : "several groups"}]
    set workload_power [expr {$workload_table ne "" ? $workload([$inst getName]) : 0.0}]
    set row [expr {[dict exists $group_rows $class $group] ? [dict get $group_rows $class $group] : {0 0.0 0.0}}]
    lassign $row group_count group_area group_power
    dict set group_rows $class $group [list [incr group_count] [expr {$group_area + $cell_area}] \
        [expr {$group_power + $workload_power}]]
    foreach key $tallies {
        if {![info exists count($key)]} {
            set count($key) 0
            set area($key) 0.0
            set watts($key) 0.0
            set workload_watts($key) 0.0
        }
        incr count($key)
        set area($key) [expr {$area($key) + $cell_area}]
        set watts($key) [expr {$watts($key) + $cell_power}]
        set workload_watts($key) [expr {$workload_watts($key) + $workload_power}]
    }
}

# Report
set lines {}
set total_area 0.0
set total_power 0.0
foreach inst $hold_cells {
    set master [$inst getMaster]
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_power [expr {$total_power + $power([$inst getName])}]
}
lappend lines "hold cells of $database"
lappend lines [format "hold cells %d, area %.2f um2, power %.2f uW (slow corner, default activity, %s parasitics)" \
    [llength $hold_cells] $total_area [expr {$total_power * 1e6}] $parasitics]
lappend lines "other cells with a delay-cell master $other_delay_cells"
set workload_heading [expr {$workload_table ne "" ? "workload uW" : ""}]
proc workload_column {key} {
    if {$::workload_table eq ""} { return "" }
    format %11.2f [expr {$::workload_watts($key) * 1e6}]
}
lappend lines [string trimright [format "%-40s %7s %9s %10s %10s %11s" class cells "area um2" "power uW" endpoints \
    $workload_heading]]
dict for {class label} $class_names {
    set endpoint_count [expr {[dict exists $endpoints_seen $class] ? [dict size [dict get $endpoints_seen $class]] : 0}]
    lappend lines [string trimright [format "%-40s %7d %9.2f %10.2f %10d %11s" $label $count($class) $area($class) \
        [expr {$watts($class) * 1e6}] $endpoint_count [workload_column $class]]]
    if {$class ni {scan_in data}} continue
    dict for {relation relation_label} $relation_names {
        set key $class/$relation
        if {![info exists count($key)]} continue
        lappend lines [string trimright [format "  %-38s %7d %9.2f %10.2f %10s %11s" $relation_label $count($key) \
            $area($key) [expr {$watts($key) * 1e6}] "" [workload_column $key]]]
    }
}

# Register groups that take the most hold cells in each class
set groups_shown 6
lappend lines ""
lappend lines "register groups with the most hold cells in each class (capture group or macro pin, and launch group)"
if {$workload_table ne ""} {
    lappend lines "power on the workload at TT from $workload_table"
}
lappend lines [format "%-7s %9s %10s  %s" cells "area um2" "workload uW" group]
dict for {class label} $class_names {
    if {![dict exists $group_rows $class]} continue
    lappend lines $label
    set sorted [lsort -integer -decreasing -index 1 [lmap {group row} [dict get $group_rows $class] {
        list $group [lindex $row 0] [lindex $row 1] [lindex $row 2]
    }]]
    foreach entry [lrange $sorted 0 [expr {$groups_shown - 1}]] {
        lassign $entry group group_count group_area group_power
        lappend lines [format "%7d %9.2f %10.2f  %s" $group_count $group_area [expr {$group_power * 1e6}] $group]
    }
    if {[llength $sorted] > $groups_shown} {
        set rest [lrange $sorted $groups_shown end]
        lappend lines [format "%7d %9.2f %10.2f  %d other groups" \
            [tcl::mathop::+ 0 {*}[lmap entry $rest { lindex $entry 1 }]] \
            [tcl::mathop::+ 0.0 {*}[lmap entry $rest { lindex $entry 2 }]] \
            [expr {1e6 * [tcl::mathop::+ 0.0 {*}[lmap entry $rest { lindex $entry 3 }]]}] [llength $rest]]
    }
}
if {$workload_table ne ""} {
    set workload_total 0.0
    foreach inst $hold_cells { set workload_total [expr {$workload_total + $workload([$inst getName])}] }
    lappend lines [format "all hold cells on the workload at TT: %.2f uW" [expr {$workload_total * 1e6}]]
}

foreach line $lines { puts "hold-cells: $line" }
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $lines \n]
    close $handle
}
