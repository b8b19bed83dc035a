# Runs one script of the 850 MHz flow, or a project check, for the 1 GHz grade.
#
# The grade's layout uses the stage scripts of the 850 MHz flow as they are. Each of them
# reads flow/settings.tcl first; here that read also takes flow/fast/settings.tcl, which
# sets the grade's values on top. A script that the grade's settings name in fast_before
# has a procedure of the grade's run just before it is read, and a script that reads the
# 850 MHz functional constraints gets the grade's.
#
# FAST_STAGE names the script to run.

rename source ::fast_read_file
proc source {args} {
    set file [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[info exists ::fast_before] && [dict exists $::fast_before $file]} {
        uplevel #0 [dict get $::fast_before $file]
    }
    uplevel 1 [list ::fast_read_file {*}$options $file]
    if {$file eq "flow/settings.tcl"} {
        uplevel 1 [list ::fast_read_file flow/fast/settings.tcl]
    }
}

# Scripts that name the 850 MHz functional constraints read the grade's.
rename read_sdc ::fast_read_constraints
proc read_sdc {args} {
    set file [lindex $args end]
    if {$file eq "constraints/mvp_func.sdc" && [info exists ::func_sdc]} { set file $::func_sdc }
    uplevel 1 [list ::fast_read_constraints {*}[lrange $args 0 end-1] $file]
}

if {![info exists ::env(FAST_STAGE)]} { error "fast stage: FAST_STAGE names no script" }
puts "fast stage: $::env(FAST_STAGE) with flow/fast/settings.tcl"
source $::env(FAST_STAGE)
