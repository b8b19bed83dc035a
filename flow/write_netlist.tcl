# Netlist of a layout as Verilog: the placed one for the equivalence check, the routed one
# for the scan flush
source flow/settings.tcl
set_thread_count $thread_count
source flow/libs.tcl
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$::env(FLOW_DIR)/3_place.odb"}]
set netlist [expr {[info exists ::env(NETLIST_FILE)] ? $::env(NETLIST_FILE) : "$::env(FLOW_DIR)/3_place.v"}]
read_db $database

# Taps, fill and other cells without a signal pin have no logic to compare.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}
puts "netlist: [llength $physical_only] physical-only masters left out"

write_verilog -remove_cells $physical_only $netlist
