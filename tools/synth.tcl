# Synthesis of mvp_top: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR
lassign $argv file_list sdc_file out_dir
set top mvp_top
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Standard cells at SS, RVT first since the first library gives the units (ps)
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAM macros last, since their Liberty is in ns
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cell choice
# Flops are DFFHQN only, because the scan swap after floorplan turns each DFFHQNxN into
# SDFHxN, which has the same QN output. DFFHQx4 has Q and no scan twin, DFFL* are
# falling-edge, DFFASRHQN has asynchronous pins and latches have no scan twin.
# SDFH and ICG cells come only from the swap and from the RTL's own clock gates.
# The smallest drive strengths (x1p*, xp*) are left out to ease routing, as on the platform.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# Sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> dir]} {
            foreach entry [split [string trimright $dir +] +] { lappend includes $entry }
        } elseif {[file exists $word]} {
            lappend sources $word
        } else {
            lappend sources [file join $list_dir $word]
        }
    }
}
close $handle
set include_options {}
foreach dir [lsort -unique [concat $list_dir $includes]] {
    lappend include_options -include $dir
}
read_rtl -top $top {*}$include_options {*}$sources

# Registers stay as written and store the RTL's polarity, so that registers pair by name
# in the checks against the RTL and the scan swap keeps every value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flattened names keep the instance path with the separator that layout and constraints use.
# Modules are kept only for naming: logic is optimised across their borders, and the flat
# netlist names each cell after its unit.
set_flatten_separator /
set_keep_hierarchy -all -across

set_thread_count 4
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
