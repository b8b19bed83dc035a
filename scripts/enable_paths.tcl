# Setup and hold slack at the enables of the revision's clock gates, grouped by kind and unit
#
# ENABLE_DB       database to time (placed, or with its tree built)
# ENABLE_REPORT   report file
# ENABLE_KNOWN    file with the instance names of the tape-out's clock gates, one a line; every
#                 other gate is new
# ENABLE_LEAD     on a placed database, the clock latency in ps given to each new gate's
#                 clock pin ahead of its registers or macro pin (the gate's and its buffer's
#                 delay), since ideal clocks would give the gate and its load the same edge
source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(ENABLE_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

set known {}
set handle [open $::env(ENABLE_KNOWN)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { dict set known $line 1 }
}
close $handle
if {![dict size $known]} { error "enable paths: no gate names in $::env(ENABLE_KNOWN)" }

# Tree or ideal clocks
set tree [expr {[[[$block findBTerm clk] getNet] getITerms] ne "" && \
    [llength [[[$block findBTerm clk] getNet] getITerms]] < 50}]
set ::clock_tree_built $tree
read_flow_sdc $func_sdc
if {$tree} {
    set_wire_rc -clock -layer M5
    set_routing_layers -clock M5-M7
}
estimate_parasitics -placement

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $known $name]} continue
    lappend gates $inst
}
if {![llength $gates]} { error "enable paths: no new clock gate in $::env(ENABLE_DB)" }

set lead [expr {[info exists ::env(ENABLE_LEAD)] ? $::env(ENABLE_LEAD) : 0}]
if {!$tree && $lead != 0} {
    foreach inst $gates {
        set_clock_latency [expr {-$lead}] [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
}

proc slack_ps {pin side} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc kind_and_unit {name} {
    set kind [expr {[regexp {u_(macro|write|read)_gate/u_icg$} $name] ? "macro gate" : "register gate"}]
    set parts [split $name /]
    set unit [join [lrange $parts 0 [expr {[lindex $parts 0] eq "u_mem" && [llength $parts] > 3 ? 1 : 0}]] /]
    list $kind $unit
}

# After the tree, each macro gate's lead: the clock arrival at its macro pin less that at
# the gate's clock pin, through the buffer between them
proc macro_pin_of {inst} {
    set net [[$inst findITerm GCLK] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} { return $iterm }
            if {[string match BUF* [[$load getMaster] getName]]} { set next [[$load findITerm Y] getNet] }
        }
        set net [expr {[info exists next] ? $next : "NULL"}]
        unset -nocomplain next
    }
    return NULL
}
set leads {}
if {$tree} {
    foreach inst $gates {
        set pin [macro_pin_of $inst]
        if {$pin eq "NULL"} continue
        set at_gate [pin_latency [sta::db_to_sta_pin [$inst findITerm CLK]] clk slow]
        set at_pin [pin_latency [sta::db_to_sta_pin $pin] clk slow]
        if {$at_gate ne "" && $at_pin ne ""} {
            dict set leads [string map {\\ ""} [$inst getName]] [format %.1f [expr {$at_pin - $at_gate}]]
        }
    }
}

set rows {}
set groups {}
set unknown 0
foreach inst $gates {
    set name [string map {\\ ""} [$inst getName]]
    set pin [sta::db_to_sta_pin [$inst findITerm ENA]]
    set setup [slack_ps $pin max]
    set hold [slack_ps $pin min]
    if {$setup eq "" || $hold eq ""} { incr unknown }
    lassign [kind_and_unit $name] kind unit
    lappend rows [list $name $kind $unit $setup $hold]
    set key "$kind, $unit"
    if {![dict exists $groups $key]} { dict set groups $key [list 0 "" ""] }
    lassign [dict get $groups $key] count worst_setup worst_hold
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
    dict set groups $key [list [incr count] $worst_setup $worst_hold]
}

set lines {}
lappend lines [format "Enable paths of %d new clock gates in %s (%s, %s), worst of SS and FF, ps" [llength $gates] \
    [file tail $::env(ENABLE_DB)] [expr {$tree ? "clock tree propagated" : "ideal clocks"}] \
    [expr {!$tree && $lead != 0 ? "gate clock pins at -$lead ps" : "no latency set"}]]
lappend lines ""
lappend lines [format "%-44s %6s %12s %12s" group gates "worst setup" "worst hold"]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count worst_setup worst_hold
    lappend lines [format "%-44s %6d %12s %12s" $key $count $worst_setup $worst_hold]
}
lappend lines ""
lappend lines [format "%-80s %10s %10s %10s" gate setup hold "lead, SS"]
foreach row [lsort -real -index 3 [lmap row $rows { if {[lindex $row 3] eq ""} { lreplace $row 3 3 1e9 } else { set row } }]] {
    lassign $row name kind unit setup hold
    if {$setup == 1e9} { set setup "untimed" }
    if {$hold eq ""} { set hold "untimed" }
    set lead_text [expr {[dict exists $leads $name] ? [dict get $leads $name] : ""}]
    lappend lines [format "%-80s %10s %10s %10s" $name $setup $hold $lead_text]
}
if {[dict size $leads]} {
    set values [dict values $leads]
    lappend lines [format "macro gates' lead at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$unknown} {
    lappend lines "enable-paths FAIL: $unknown of [llength $gates] enables untimed"
} else {
    lappend lines "enable-paths: [llength $gates] enables timed"
}
set handle [open $::env(ENABLE_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$unknown} { exit 1 }
