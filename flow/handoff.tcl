# Hand-off views of the routed block at one corner: SPEF and Liberty, and at the slow
# corner also the netlist and the LEF abstract
source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Liberty of this corner alone
# With several corners loaded, the fast view would take the slow clock-to-output and
# hide hold misses at the SoC level, so each corner is written in a session of its own.
source flow/corner_liberty.tcl
define_corners $corner
read_corner_liberty $corner

read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SDC's driving cell on the inputs would be counted into every arc of the model,
# and the SoC's own drivers are added there, so the model is written with ideal drives.
set_drive 0 [all_inputs]

# The SPEF keeps coupling capacitance; timing reads it back from the written file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/mvp_top_$corner.spef
read_spef $out_dir/mvp_top_$corner.spef
write_timing_model -library_name mvp_top_$corner $out_dir/mvp_top_$corner.lib

if {$corner eq "slow"} {
    write_verilog $out_dir/mvp_top.v
    write_abstract_lef -bloat_occupied_layers $out_dir/mvp_top.lef
}

# Mean clock arrival at the registers, which the port budgets of the SDCs assume
set handle [open $out_dir/clock_latency_$corner.txt w]
foreach clock {clk clk_lite} {
    puts $handle [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $handle

# Pin order: name, direction, edge, layer and the pin's centre in um
if {$corner eq "slow"} {
    set die [$block getDieArea]
    set handle [open $out_dir/mvp_top_pins.txt w]
    puts $handle [format "%-24s %-6s %-5s %-5s %10s %10s" pin direction edge layer x y]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
                set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
                puts $handle [format "%-24s %-6s %-5s %-5s %10.3f %10.3f" [$bterm getName] \
                    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    close $handle
}

