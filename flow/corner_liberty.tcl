# Liberty of one defined corner, slow (SS) or fast (FF): RVT first, since the first
# library sets the units (ps), and the SRAMs last
proc read_corner_liberty {corner} {
    global platform_dir
    set tag [dict get {slow SS fast FF} $corner]
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
