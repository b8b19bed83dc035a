# Picture of the final layout, drawn from the DEF
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_DIR)/6_final.def

file mkdir $::env(FLOW_DIR)/reports
save_image -width 2000 $::env(FLOW_DIR)/reports/layout.png
