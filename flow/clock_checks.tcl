# Clock tree at one corner: insertion delay, skew, and the spread of the clk port registers
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : $thread_count}]

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# Limits in ps; CLOCK_LIMITS may tighten them, as the check's own failure case does
set limits {clk_insertion 350 clk_lite_insertion 420 skew 80 port_window 50}
if {[info exists ::env(CLOCK_LIMITS)]} {
    set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

# Liberty of this corner alone
# With both corners loaded, the divided clock takes the slow latency up to its gate at
# the fast corner too, so each corner runs in a session of its own.
source flow/corner_liberty.tcl
define_corners $corner
read_corner_liberty $corner

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc

# Parasitics: a SPEF when given, extraction once the nets are routed, else the placement
# estimate with clock wires priced as the tree stage prices them
source $platform_dir/setRC.tcl
set clock_wire [[[$block findBTerm clk] getNet] getWire]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {$clock_wire ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routed layout"
} else {
    set_wire_rc -clock -layer M5
    set_routing_layers -clock M5-M7
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock arrival at a pin in ps, the mean of early and late as the port budgets count it
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2 - [lindex [[lindex [get_clocks $clock] 0] waveform] 0]}
}

# Sinks
# clk reaches the clk_lite registers through the divider's gate as well, so those
# belong to clk_lite alone. Clock gates are no sinks.
proc sink_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

set lite_pins [sink_pins clk_lite]
set lite_names {}
foreach pin $lite_pins { dict set lite_names [get_full_name $pin] 1 }
set core_pins {}
foreach pin [sink_pins clk] {
    if {![dict exists $lite_names [get_full_name $pin]]} { lappend core_pins $pin }
}

# Latency, insertion and skew of each clock
set figures {}
foreach {clock pins} [list clk $core_pins clk_lite $lite_pins] {
    if {![llength $pins]} { error "no sinks on $clock" }
    set times {}
    set macros 0
    set register_high 0.0
    foreach pin $pins {
        set time [arrival $pin $clock]
        dict set times [get_full_name $pin] $time
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr macros
        } else {
            set register_high [expr {max($register_high, $time)}]
        }
    }
    set order [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $order 0 1] first low
    lassign [lrange $order end-1 end] last high
    dict set figures $clock [dict create times $times low $low high $high skew [expr {$high - $low}]]
    puts [format "clock-checks %s: %s %d registers and %d macros, latency %.1f (%s) to %.1f ps (%s), registers alone to %.1f, skew %.1f ps" \
        $corner $clock [expr {[llength $pins] - $macros}] $macros $low $first $high $last $register_high [expr {$high - $low}]]
}

# Port registers
# A register counts when an input reaches its D, or its QN or Q reaches an output, directly
# or through buffers and inverters. The reset pins are left out: they are asynchronous and
# bounded from the pin, without clock latency.
proc flop_master {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc repeater_master {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }

proc input_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[flop_master $inst] && $pin eq "D"} {
            lappend found $inst
        } elseif {[repeater_master $inst] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[input_registers $next] }
        }
    }
    return $found
}

proc output_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[flop_master $inst]} { return $inst }
        if {[repeater_master $inst]} {
            set next [[$inst findITerm A] getNet]
            if {$next ne "NULL"} { return [output_register $next] }
        }
    }
    return ""
}

set port_flops {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk rst_n lite_rst_n}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        foreach inst [input_registers $net] { dict set port_flops [$inst getName] $inst }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set inst [output_register $net]
        if {$inst ne ""} { dict set port_flops [$inst getName] $inst }
    }
}

set clk_times [dict get $figures clk times]
set port_times {}
set lite_port_count 0
dict for {name inst} $port_flops {
    set pin_name [get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]]
    if {[dict exists $clk_times $pin_name]} {
        dict set port_times $pin_name [dict get $clk_times $pin_name]
    } else {
        incr lite_port_count
    }
}
if {![dict size $port_times]} { error "no clk port registers found" }
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
set port_gap 0.0
set port_worst ""
dict for {pin_name time} $port_times {
    if {abs($time - $port_mean) > $port_gap} {
        set port_gap [expr {abs($time - $port_mean)}]
        set port_worst $pin_name
    }
}
set clk_values [dict values $clk_times]
set clk_mean [expr {[tcl::mathop::+ {*}$clk_values] / [llength $clk_values]}]
puts [format "clock-checks %s: %d clk port registers (%d more on clk_lite), mean %.1f ps (all clk sinks %.1f), within %.1f ps, worst %s" \
    $corner [dict size $port_times] $lite_port_count $port_mean $clk_mean $port_gap $port_worst]

# Verdict
set items [list \
    "clk insertion" [dict get $figures clk high] [dict get $limits clk_insertion] \
    "clk_lite insertion" [dict get $figures clk_lite high] [dict get $limits clk_lite_insertion] \
    "clk skew" [dict get $figures clk skew] [dict get $limits skew] \
    "clk_lite skew" [dict get $figures clk_lite skew] [dict get $limits skew] \
    "port registers within" $port_gap [dict get $limits port_window]]
set parts {}
set failed 0
foreach {item value limit} $items {
    if {$value > $limit} {
        incr failed
        lappend parts [format "%s %.1f ps OVER %g" $item $value $limit]
    } else {
        lappend parts [format "%s %.1f ps (at most %g)" $item $value $limit]
    }
}
puts [format "clock-checks %s %s: %s; parasitics %s, %s" $corner [expr {$failed ? "FAIL" : "PASS"}] \
    [join $parts ", "] $parasitics [file tail $database]]
