# Runs one script of the 850 MHz flow, or a project check, for the low-power revision.
#
# The revision's layout uses the stage scripts and constraints of the 850 MHz flow as they
# are. Each script reads flow/settings.tcl first; here that read also takes
# flow/lp/settings.tcl, which sets the revision's values on top.
#
# LP_STAGE names the script to run.

rename source ::lp_read_file
proc source {args} {
    uplevel 1 [list ::lp_read_file {*}$args]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel 1 [list ::lp_read_file flow/lp/settings.tcl]
    }
}

if {![info exists ::env(LP_STAGE)]} { error "lp stage: LP_STAGE names no script" }
puts "lp stage: $::env(LP_STAGE) with flow/lp/settings.tcl"
source $::env(LP_STAGE)
