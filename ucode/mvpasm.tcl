#!/usr/bin/env tclsh
# Microcode assembler: sources in, PREFIX.hex and PREFIX.svh out

set lanes 8
set depth 512

# op codes and the slot that holds them
array set slot_ops {
    GATHER {A 1} STORE {A 2} SEED {A 3} COLFILL {A 4} COLSWAP {A 5}
    WBFLUSH {A 6} ROWLOAD {A 7} ROWSAVE {A 8}
    SCALE {B 1} MVDADD {B 2}
    PRUNE {C 1} SORT {C 2} FILLZ {C 3} SELECT {C 4} CONCAT {C 5}
    MEDIAN {C 6} SEND {C 7} MOVE {C 8} CLEAR {C 9}
}
array set control_kinds {NEXT 0 JUMP 1 BRANCH 2 RECV 3 SETMASK 4 HALT 5 SYNC 6}

array set positions {
    - 0 none 0 A0 1 A1 2 A 3 B0 4 B1 5 B 6 CORNER 7 COL_BR 8 COL_CTR 9
    OUTER3 26 OUTER5 27 ZERO 31
}
for {set k 0} {$k < 8} {incr k} {
    set positions(ABOVE_$k) [expr {10 + $k}]
    set positions(LEFT_$k) [expr {18 + $k}]
}

array set flags {
    pu 0 ctu 1 end 2 merge 3 use0 4 use1 5 fill 6 swap 7 flush 8
    row_load 9 row_save 10 intra 11 first_row 12 first_column 13
}
array set conditions {eq 0 ne 1 cnt_ge 2 cnt_lt 3 set 4 clear 5 avail 6 unavail 7}
array set scale_modes {spatial 0 temporal 1 direct 2}
array set standards {hevc 0 avc 1 av1 2}
array set list_sets {L0 1 L1 2 L01 3}

# operand checks, which raise an error with the message for the line
proc register {token} {
    if {![regexp {^V([0-3])$} $token -> number]} {
        error "expected a vector register V0 to V3, found '$token'"
    }
    return $number
}

proc number {token low high what} {
    if {[regexp {^[0-9]+$} $token]} {
        scan $token %d value
    } elseif {[regexp {^0x[0-9a-fA-F]+$} $token]} {
        scan [string range $token 2 end] %x value
    } else {
        error "expected a number for $what, found '$token'"
    }
    if {$value < $low || $value > $high} {
        error "$what $value is out of range $low to $high"
    }
    return $value
}

proc keyword {token table what} {
    upvar #0 $table names
    if {![info exists names($token)]} {
        error "unknown $what '$token' (one of: [join [lsort [array names names]] {, }])"
    }
    return $names($token)
}

proc operands {name values count} {
    if {[llength $values] != $count} {
        set noun [expr {$count == 1 ? "operand" : "operands"}]
        error "$name takes $count $noun, found [llength $values]"
    }
}

proc slot_word {op vd va vb imm} {
    return [expr {($op << 27) | ($vd << 25) | ($va << 23) | ($vb << 21) | $imm}]
}

proc lane {token} {
    global lanes
    return [number $token 0 [expr {$lanes - 1}] lane]
}

# One slot operation: returns {slot word written-register}, the register -1 if none
proc encode_slot {name values} {
    global slot_ops lanes
    lassign $slot_ops($name) slot op
    set vd 0
    set va 0
    set vb 0
    set imm 0
    set writes -1
    switch -- $name {
        GATHER {
            if {[llength $values] < 2 || [llength $values] > 6} {
                error "GATHER takes a register, a quad and up to four positions"
            }
            set vd [register [lindex $values 0]]
            set writes $vd
            if {![regexp {^q([0-9]+)$} [lindex $values 1] -> va]} {
                error "expected a quad q0 to q[expr {$lanes / 4 - 1}], found '[lindex $values 1]'"
            }
            number $va 0 [expr {$lanes / 4 - 1}] quad
            set index 0
            foreach position [lrange $values 2 end] {
                set imm [expr {$imm | ([keyword $position positions position] << (5 * $index))}]
                incr index
            }
        }
        STORE - SEND {
            operands $name $values 1
            set va [register [lindex $values 0]]
        }
        SEED - COLFILL - COLSWAP - WBFLUSH - ROWLOAD - ROWSAVE {
            operands $name $values 0
        }
        SCALE {
            operands $name $values 6
            lassign $values target source mode lists reference standard
            set vd [register $target]
            set va [register $source]
            set writes $vd
            switch -- $reference {
                ref0 { set from_record 0 }
                rec { set from_record 1 }
                default { error "expected target reference ref0 or rec, found '$reference'" }
            }
            set imm [expr {[keyword $mode scale_modes "scale mode"]
                           | ([keyword $lists list_sets "list set"] << 2)
                           | ($from_record << 4)
                           | ([keyword $standard standards standard] << 5)}]
        }
        MVDADD {
            operands $name $values 3
            lassign $values target source rule
            set vd [register $target]
            set va [register $source]
            set writes $vd
            switch -- $rule {
                wrap { set imm 0 }
                clip { set imm 1 }
                default { error "expected wrap or clip, found '$rule'" }
            }
        }
        PRUNE {
            if {[llength $values] == 3 && [lindex $values 2] eq "acc"} {
                set imm 1
            } elseif {[llength $values] != 2} {
                error "PRUNE takes two registers and an optional acc"
            }
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set writes $vd
        }
        SORT {
            operands $name $values 4
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set writes $vd
            set first [lane [lindex $values 2]]
            set last [lane [lindex $values 3]]
            if {$first > $last} {
                error "SORT range $first to $last is empty"
            }
            set imm [expr {$first | ($last << 4)}]
        }
        FILLZ {
            if {[llength $values] == 5 && [lindex $values 4] eq "incr"} {
                set imm 64
            } elseif {[llength $values] != 4} {
                error "FILLZ takes two registers, a count, a list set and an optional incr"
            }
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set writes $vd
            set count [number [lindex $values 2] 0 $lanes count]
            set imm [expr {$imm | $count | ([keyword [lindex $values 3] list_sets "list set"] << 4)}]
        }
        SELECT {
            if {[llength $values] < 3} {
                error "SELECT takes registers and a mode"
            }
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set writes $vd
            switch -- [lindex $values end] {
                merge {
                    operands "SELECT merge" $values 3
                }
                amvp - pair {
                    operands "SELECT [lindex $values end]" $values 4
                    set vb [register [lindex $values 2]]
                    set imm [expr {[lindex $values end] eq "amvp" ? 1 : 3}]
                }
                default {
                    if {[lindex $values 2] ne "lane"} {
                        error "expected SELECT mode merge, amvp, pair or lane N"
                    }
                    operands "SELECT lane" $values 4
                    set imm [expr {2 | ([lane [lindex $values 3]] << 2)}]
                }
            }
        }
        CONCAT {
            operands $name $values 3
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set vb [register [lindex $values 2]]
            set writes $vd
        }
        MEDIAN {
            operands $name $values 4
            lassign $values target source list reference
            set vd [register $target]
            set va [register $source]
            set writes $vd
            switch -- $list {
                L0 { set imm 0 }
                L1 { set imm 1 }
                default { error "expected list L0 or L1, found '$list'" }
            }
            switch -- $reference {
                rec { }
                min { set imm [expr {$imm | 2}] }
                default { error "expected target reference rec or min, found '$reference'" }
            }
        }
        MOVE {
            operands $name $values 2
            set vd [register [lindex $values 0]]
            set va [register [lindex $values 1]]
            set writes $vd
        }
        CLEAR {
            operands $name $values 1
            set vd [register [lindex $values 0]]
            set writes $vd
        }
    }
    return [list $slot [slot_word $op $vd $va $vb $imm] $writes]
}

# Control field: returns {word label}, the label to be placed in [27:19]
proc encode_control {name values} {
    global control_kinds lanes
    set word [expr {$control_kinds($name) << 28}]
    set label ""
    switch -- $name {
        NEXT - RECV - HALT - SYNC {
            operands $name $values 0
        }
        JUMP {
            operands $name $values 1
            set label [lindex $values 0]
        }
        SETMASK {
            if {[llength $values] == 0} {
                error "SETMASK takes all, none or a list of lane pairs"
            } elseif {$values eq "all"} {
                set mask [expr {(1 << ($lanes * ($lanes - 1) / 2)) - 1}]
            } elseif {$values eq "none"} {
                set mask 0
            } else {
                set mask 0
                foreach pair $values {
                    if {![regexp {^([0-9]+)-([0-9]+)$} $pair -> first second]} {
                        error "expected a lane pair such as 0-1, found '$pair'"
                    }
                    set first [lane $first]
                    set second [lane $second]
                    if {$first >= $second} {
                        error "pair $pair must name the lower lane first"
                    }
                    set bit [expr {$first * ($lanes - 1) - $first * ($first - 1) / 2 + $second - $first - 1}]
                    set mask [expr {$mask | (1 << $bit)}]
                }
            }
            set word [expr {$word | $mask}]
        }
        BRANCH {
            set arrow [lsearch -exact $values ->]
            if {$arrow < 1 || $arrow != [llength $values] - 2} {
                error "BRANCH takes a condition, '->' and a label"
            }
            set label [lindex $values end]
            set test [lrange $values 0 [expr {$arrow - 1}]]
            set test_values [lassign $test condition]
            set code [keyword $condition conditions condition]
            set va 0
            set vb 0
            set i 0
            set j 0
            set n 0
            switch -- $condition {
                eq - ne {
                    operands "BRANCH $condition" $test_values 4
                    set va [register [lindex $test_values 0]]
                    set i [lane [lindex $test_values 1]]
                    set vb [register [lindex $test_values 2]]
                    set j [lane [lindex $test_values 3]]
                }
                cnt_ge - cnt_lt {
                    operands "BRANCH $condition" $test_values 2
                    set va [register [lindex $test_values 0]]
                    set n [number [lindex $test_values 1] 0 $lanes count]
                }
                set - clear {
                    operands "BRANCH $condition" $test_values 1
                    set n [keyword [lindex $test_values 0] flags "record flag"]
                }
                avail - unavail {
                    operands "BRANCH $condition" $test_values 2
                    set va [register [lindex $test_values 0]]
                    set i [lane [lindex $test_values 1]]
                }
            }
            set word [expr {$word | ($code << 16) | ($va << 14) | ($vb << 12) | ($i << 8) | ($j << 4) | $n}]
        }
    }
    return [list $word $label]
}

# One source line of slot operations and a control field
proc encode_word {text} {
    global slot_ops control_kinds
    array set slots {A 0 B 0 C 0}
    array set used {}
    set control 0
    set label ""
    set has_control 0
    set written {}
    foreach field [split $text |] {
        set tokens [regexp -all -inline {\S+} $field]
        if {[llength $tokens] == 0} {
            error "empty field between '|'"
        }
        set values [lassign $tokens name]
        set name [string toupper $name]
        if {[info exists slot_ops($name)]} {
            lassign [encode_slot $name $values] slot value writes
            if {[info exists used($slot)]} {
                error "two operations for slot $slot ($used($slot) and $name)"
            }
            set used($slot) $name
            set slots($slot) $value
            if {$writes >= 0} {
                if {$writes in $written} {
                    error "V$writes is written by two slots"
                }
                lappend written $writes
            }
        } elseif {[info exists control_kinds($name)]} {
            if {$has_control} {
                error "more than one control field"
            }
            set has_control 1
            lassign [encode_control $name $values] control label
        } else {
            error "unknown mnemonic '[lindex $tokens 0]'"
        }
    }
    return [list $slots(A) $slots(B) $slots(C) $control $label]
}

# command line
set prefix ""
set sources {}
for {set index 0} {$index < $argc} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "-o"} {
        incr index
        set prefix [lindex $argv $index]
    } else {
        lappend sources $argument
    }
}
if {$prefix eq "" || [llength $sources] == 0} {
    puts stderr "usage: tclsh ucode/mvpasm.tcl -o PREFIX SOURCE..."
    exit 1
}

set errors 0
proc report {where message} {
    global errors
    puts stderr "$where: error: $message"
    incr errors
}

# first pass: place words, labels and entries
set address 0
array set labels {}
array set entries {}
array set image {}
foreach source $sources {
    if {[catch {open $source r} channel]} {
        report $source "cannot read: $channel"
        continue
    }
    set line_number 0
    foreach line [split [read $channel] \n] {
        incr line_number
        set where $source:$line_number
        set text [string trim [lindex [split $line ";"] 0]]
        if {[regexp {^([A-Za-z_][A-Za-z0-9_]*):\s*(.*)$} $text -> label rest]} {
            if {[info exists labels($label)]} {
                report $where "label '$label' is already defined at [lindex $labels($label) 1]"
            } else {
                set labels($label) [list $address $where]
            }
            set text $rest
        }
        if {$text eq ""} {
            continue
        }
        if {[string index $text 0] eq "."} {
            set values [lassign [regexp -all -inline {\S+} $text] directive]
            if {[llength $values] != 1} {
                report $where "$directive takes one operand"
            } elseif {$directive eq ".org"} {
                if {[catch {number [lindex $values 0] 0 [expr {$depth - 1}] address} value]} {
                    report $where $value
                } else {
                    set address $value
                }
            } elseif {$directive eq ".entry"} {
                set name [lindex $values 0]
                if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
                    report $where "bad entry name '$name'"
                } elseif {[info exists entries($name)]} {
                    report $where "entry '$name' is already defined"
                } else {
                    set entries($name) $address
                }
            } else {
                report $where "unknown directive '$directive'"
            }
            continue
        }
        if {$address >= $depth} {
            report $where "program does not fit in $depth words"
            continue
        }
        if {[info exists image($address)]} {
            report $where "word $address is already used at [lindex $image($address) 1]"
        } else {
            set image($address) [list $text $where]
        }
        incr address
    }
    close $channel
}

# second pass: encode and place targets
array set hex {}
foreach address [lsort -integer [array names image]] {
    lassign $image($address) text where
    if {[catch {encode_word $text} fields]} {
        report $where $fields
        continue
    }
    lassign $fields slot_a slot_b slot_c control label
    if {$label ne ""} {
        if {[info exists labels($label)]} {
            set target [lindex $labels($label) 0]
        } elseif {[regexp {^[0-9]+$} $label] && $label < $depth} {
            set target $label
        } else {
            report $where "undefined label '$label'"
            continue
        }
        set control [expr {$control | ($target << 19)}]
    }
    set hex($address) [format %08x%08x%08x%08x $slot_a $slot_b $slot_c $control]
}

if {$errors > 0} {
    puts stderr "$errors error(s), nothing written"
    exit 1
}

# outputs
set banner "// Generated by ucode/mvpasm.tcl from [join $sources { }]"
set channel [open $prefix.hex w]
puts $channel $banner
for {set address 0} {$address < $depth} {incr address} {
    if {[info exists hex($address)]} {
        puts $channel $hex($address)
    } else {
        puts $channel [string repeat 0 32]
    }
}
close $channel

set channel [open $prefix.svh w]
puts $channel $banner
foreach name [lsort [array names entries]] {
    puts $channel "localparam logic \[8:0\] $name = 9'd$entries($name);"
}
close $channel
