# Placed netlist as Verilog, for the equivalence check
source flow/settings.tcl
set_thread_count $thread_count
source flow/libs.tcl
read_db $::env(FLOW_DIR)/3_place.odb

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

write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/3_place.v
