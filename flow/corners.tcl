# Timing from the clock tree on: Liberty at the slow and fast corners, and the flow's view of the SDC

define_corners slow fast

# The SRAMs have a typical view only, which serves both corners under the SDC's derates.
source flow/corner_liberty.tcl
foreach corner {slow fast} {
    read_corner_liberty $corner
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
