# Macro clock pins behind their own gates: MACRO_GATES_DB, report in MACRO_GATES_REPORT
#
# Every macro clock pin (clk, or wclk and rclk) must be driven from the wrapper's own clock
# gate, through clock buffers only, with nothing else on that gate's output, and the gate
# must take its clock from the tree. A pin driven from anywhere else fails the check.
source flow/settings.tcl
read_db $::env(MACRO_GATES_DB)
set block [ord::get_db_block]

# The gate that each macro pin must have, by the wrapper's instance names
set gate_of_pin {clk u_macro_gate wclk u_write_gate rclk u_read_gate}

proc is_repeater {inst} { regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName] }
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Loads that a net reaches through repeaters
proc reached_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[reached_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Does the clock port reach this net through repeaters and gates?
proc from_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {"clk" in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return 0
        }
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set lines {}
set failures 0
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $gate_of_pin $pin]} continue
        incr pins
        set name "[$inst getName]/$pin"
        if {![regexp {^(.*?)(\\?/)u_macro$} [$inst getName] -> wrapper separator]} {
            lappend lines "FAIL $name: the macro's name does not end in u_macro"
            incr failures
            continue
        }
        set expected "$wrapper$separator[dict get $gate_of_pin $pin]${separator}u_icg"

        # Walk back through repeaters to the driver
        set net [$iterm getNet]
        set repeaters 0
        set verdict ""
        while {$verdict eq ""} {
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL"} {
                if {$net ne "NULL" && "clk" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                    set verdict "driven from the clk port through $repeaters buffer(s), with no gate"
                } else {
                    set verdict "no driver"
                }
                break
            }
            set source [$driver getInst]
            if {[is_repeater $source]} {
                incr repeaters
                set net [[$source findITerm A] getNet]
                continue
            }
            if {![is_gate $source]} {
                set verdict "driven by [$source getName] ([[$source getMaster] getName]), not by a clock gate"
            } elseif {[$source getName] ne $expected} {
                set verdict "driven by the gate [$source getName], not by its own gate $expected"
            } else {
                set loads [reached_loads $net]
                if {[llength $loads] != 1} {
                    set verdict "its gate $expected reaches [llength $loads] pins"
                } elseif {![from_clock_port [[$source findITerm CLK] getNet]]} {
                    set verdict "its gate $expected takes no clock from the clk port"
                } else {
                    set verdict ok
                }
            }
        }
        if {$verdict eq "ok"} {
            lappend lines [format "pass %s: through %s and %d buffer(s)" $name $expected $repeaters]
        } else {
            lappend lines "FAIL $name: $verdict"
            incr failures
        }
    }
}

if {$pins == 0} {
    lappend lines "FAIL no macro clock pin found"
    incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines "macro-gates $verdict: $pins macro clock pins, [expr {$pins - $failures}] behind their own gates, in [file tail $::env(MACRO_GATES_DB)]"
set handle [open $::env(MACRO_GATES_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
