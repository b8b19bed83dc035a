# Timing from the clock tree on: Liberty at the slow and fast corners, and the flow's view of the SDC

define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# RVT first at each corner, since the first library sets the units (ps). The SRAMs
# have a typical view only, which serves both corners under the SDC's derates.
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $sram_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# The same cells are barred as up to placement, except the HB delay cells, which
# hold repair needs at the SRAM inputs and along the scan chains.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_*
    DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_*}

# The flow reads the functional SDC with scan_en left free, so that hold repair also
# covers the shift paths into SI and SE. Their setup belongs to shift mode, at 5000 ps,
# and is not judged at the functional period.
proc read_flow_sdc {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
