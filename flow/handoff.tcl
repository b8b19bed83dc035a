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
