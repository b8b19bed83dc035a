# Stage reports: slack at both corners, clock latency, area

proc in_ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Worst and total negative slack, setup and hold, for every corner
proc corner_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {check side} {setup max hold min} {
            dict set slacks $corner $check [list [in_ps [sta::worst_slack_scene $scene $side]] \
                [in_ps [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return $slacks
}

# Clock latency at a pin, midway between early and late, as the port budgets count it
proc pin_latency {pin clock corner} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2 - [lindex [[lindex [get_clocks $clock] 0] waveform] 0]}
}

# Rising-edge registers of a clock; macros and clock gates are no registers of the tree.
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Registers that ports feed or that feed ports, by the instance names of their clock pins
proc port_registers {} {
    set inputs [get_ports -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|rst_n|lite_rst_n|scan_en)$}]
    set names {}
    set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells]]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name ne ""} { dict set names $name 1 }
    }
    return $names
}

# Clock pins of the SRAMs (clk, or rclk and wclk)
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
    }
    return $pins
}

proc clock_figures {report} {
    set port_names [port_registers]
    set figures {}
    foreach clock {clk clk_lite} {
        set pins [clock_registers $clock]
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set times {}
            set port_times {}
            foreach pin $pins {
                set time [pin_latency $pin $clock $corner]
                if {$time eq ""} continue
                lappend times $time
                if {[dict exists $port_names [get_full_name [$pin instance]]]} { lappend port_times $time }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set port_gap 0.0
            foreach time $port_times { set port_gap [expr {max($port_gap, abs($time - $mean))}] }
            set sram_lines {}
            if {$clock eq "clk"} {
                foreach iterm [sram_clock_pins] {
                    set time [pin_latency [sta::db_to_sta_pin $iterm] $clock $corner]
                    if {$time eq ""} continue
                    lappend sram_lines [format "%-8s %-4s   SRAM %-58s %6.1f (%+.1f)" $clock $corner \
                        [get_full_name [sta::db_to_sta_pin $iterm]] $time [expr {$time - $mean}]]
                    set low [expr {min($low, $time)}]
                    set high [expr {max($high, $time)}]
                }
            }
            dict set figures $clock $corner [list $high [expr {$high - $low}] $port_gap]
            puts $report [format "%-8s %-4s registers %5d  latency %6.1f to %6.1f (SRAMs too), mean %6.1f, skew %5.1f  port registers %4d within %5.1f of the mean" \
                $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] [llength $port_times] $port_gap]
            foreach line $sram_lines { puts $report $line }
        }
    }
    return $figures
}

proc area_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set other_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set other_area [expr {$other_area + $area}]
        } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list $cells $cell_area [expr {100 * ($cell_area + $other_area) / $core_area}]
}

# Writes reports/STAGE.txt and the paths, and puts the stage's summary line in the log.
proc report_stage {stage report_dir {extra ""}} {
    file mkdir $report_dir
    set report [open $report_dir/$stage.txt w]
    puts $report "$stage"

    set slacks [corner_slacks]
    dict for {corner checks} $slacks {
        dict for {check values} $checks {
            puts $report [format "%-4s %-5s worst %8.1f ps  total %10.1f ps" $corner $check {*}$values]
        }
    }

    set clocks ""
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set figures [clock_figures $report]
        foreach clock {clk clk_lite} {
            lassign [dict get $figures $clock slow] insertion skew port_gap
            append clocks [format ", %s insertion %.0f skew %.0f ports %.0f (slow)" $clock $insertion $skew $port_gap]
        }
    }

    lassign [area_figures] cells cell_area utilization
    puts $report [format "cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area $utilization]
    close $report

    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup_slow.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_hold_fast.txt
    report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_hold_slow.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt

    lassign [dict get $slacks slow setup] setup_worst setup_total
    lassign [dict get $slacks fast hold] hold_worst hold_total
    lassign [dict get $slacks slow hold] slow_hold_worst
    puts [format "%s: setup %.1f ps, total %.1f (slow), hold %.1f ps, total %.1f (fast), %.1f (slow)%s, cells %d, area %.0f um2, utilization %.1f%%%s" \
        $stage $setup_worst $setup_total $hold_worst $hold_total $slow_hold_worst $clocks $cells $cell_area $utilization $extra]
}
