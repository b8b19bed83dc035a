# Liberty at the slow corner, SRAMs last

set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

# Cells left to no step: the smallest drive strengths (to ease routing), flops without
# a scan twin or with the other edge, latches, and clock gates beyond the RTL's own
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_*
    DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*}
