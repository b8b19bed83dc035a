# Synthesized netlist into the first database
source flow/settings.tcl
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
source flow/libs.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top_module
read_sdc $func_sdc

write_db $::env(FLOW_DIR)/1_synth.odb
