# Port registers of the 1 GHz grade, kept in strips along their pins
#
# At 1 GHz a port path keeps 365 to 530 ps beside the external delay, and a register that
# timing-driven placement leaves beside its logic, up to 200 um from its pin, misses it
# before any repair. Every register that takes an input pin, or drives an output pin
# through at most an inverter, goes into a region along the run of pins that it serves,
# deep enough for half density. Clock, reset and test pins are left out, and so is the
# logic around the registers.

set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_core [$port_block getCoreArea]
set port_gap [expr {round(5.0 * $port_dbu)}]
set port_skip {clk rst_n lite_rst_n scan_* lite_phase}

proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|BUF)} [[$inst getMaster] getName] }

# Registers on a port's net, looking through one inverter or buffer
proc port_registers {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[$iterm isOutputSignal]} {
            if {[is_register $inst]} {
                lappend found $inst
            } elseif {[is_inverter $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
                foreach driver [[[$inst findITerm A] getNet] getITerms] {
                    if {[$driver isOutputSignal] && [is_register [$driver getInst]]} { lappend found [$driver getInst] }
                }
            }
        }
    }
    return $found
}

# Pins by edge, as {position bterm}
set edge_pins {}
foreach bterm [$port_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set skipped 0
    foreach pattern $port_skip { if {[string match $pattern $name]} { set skipped 1 } }
    if {$skipped} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list [expr {$x - [$port_core xMin]}] west [expr {[$port_core xMax] - $x}] east \
        [expr {$y - [$port_core yMin]}] south [expr {[$port_core yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    dict lappend edge_pins $edge [list [expr {$edge in {west east} ? $y : $x}] $bterm]
}

# Runs of pins: a gap of more than 5 um starts a new run.
set port_runs {}
dict for {edge pins} $edge_pins {
    set run {}
    set last ""
    foreach pin [lsort -integer -index 0 $pins] {
        if {$last ne "" && [lindex $pin 0] - $last > $port_gap} {
            lappend port_runs [list $edge $run]
            set run {}
        }
        lappend run $pin
        set last [lindex $pin 0]
    }
    lappend port_runs [list $edge $run]
}

set port_strips 0
set port_placed {}
foreach entry $port_runs {
    lassign $entry edge run
    set registers {}
    foreach pin $run {
        foreach inst [port_registers [lindex $pin 1]] {
            if {[$inst getGroup] ne "NULL" || [dict exists $port_placed [$inst getName]]} continue
            dict set port_placed [$inst getName] 1
            lappend registers $inst
        }
    }
    if {![llength $registers]} continue

    # The strip covers the run and reaches into the core far enough for half density:
    # at least four rows on the south and north edges, 3 um on the west and east edges.
    set area 0.0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($port_dbu * $port_dbu)}]
    }
    set low [expr {[lindex $run 0 0] - $port_dbu}]
    set high [expr {[lindex $run end 0] + $port_dbu}]
    set length [expr {double($high - $low) / $port_dbu}]
    if {$edge in {south north}} {
        set depth [expr {round(max(4, ceil(2.0 * $area / $length / 0.27)) * 0.27 * $port_dbu)}]
        set x0 [expr {max($low, [$port_core xMin])}]
        set x1 [expr {min($high, [$port_core xMax])}]
        set y0 [expr {$edge eq "south" ? [$port_core yMin] : [$port_core yMax] - $depth}]
        set y1 [expr {$y0 + $depth}]
    } else {
        set depth [expr {round(max(3.0, ceil(2.0 * $area / $length)) * $port_dbu)}]
        set y0 [expr {max($low, [$port_core yMin])}]
        set y1 [expr {min($high, [$port_core yMax])}]
        set x0 [expr {$edge eq "west" ? [$port_core xMin] : [$port_core xMax] - $depth}]
        set x1 [expr {$x0 + $depth}]
    }

    set name "port_registers_${edge}_[incr port_strips]"
    set region [odb::dbRegion_create $port_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    puts [format "port registers: %-22s %4d registers, %6.1f um2 in %.1f %.1f %.1f %.1f" $name [llength $registers] $area \
        [expr {double($x0) / $port_dbu}] [expr {double($y0) / $port_dbu}] [expr {double($x1) / $port_dbu}] \
        [expr {double($y1) / $port_dbu}]]
}
puts "port registers: [dict size $port_placed] registers in $port_strips strips"
