# Floorplan: outline, macros, pins, scan flops, taps and power grid
source flow/settings.tcl
set_thread_count $thread_count
source flow/libs.tcl
read_db $::env(FLOW_DIR)/1_synth.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Outline
# Utilization counts the standard cells of the scan-inserted netlist and the macros over
# the core. Every flop will become its scan twin, so the cell area counts the twin.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_height 0.27
set site_width 0.054
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
    puts "outline: core $core_width x $core_height um, fixed in the settings"
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
    set core_width [expr {ceil($core_aspect * $core_height / $site_width) * $site_width}]
    puts [format "outline: cells %.1f um2 (%d flops as scan flops) + macros %.1f um2" $cell_area $flop_count $macro_area]
    puts [format "outline: / %.2f utilization = %.1f um2, at %.2f:1 = %.3f x %.3f um" \
        $core_utilization $core_area $core_aspect [expr {sqrt($core_area * $core_aspect)}] [expr {sqrt($core_area / $core_aspect)}]]
    puts [format "outline: on rows and sites, core %.3f x %.3f um" $core_width $core_height]
}
puts [format "outline: utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Pins of every SRAM lie on M4 along its west edge, so macros stand in R0 (pins west)
# or MY (pins east), and the two macros of a pair face one channel.
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_right [microns [$core_box xMax]]
set core_bottom [microns [$core_box yMin]]
set core_top [microns [$core_box yMax]]

# Flat names keep the hierarchy's slashes escaped.
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# An SRAM is found by its master and by the unit and wrapper instances on its path;
# generate scopes between them may differ.
proc find_macro {master_name unit wrapper} {
    set pattern "(^|\[./\])$unit\[./\](.*\[./\])?$wrapper/u_macro\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master_name in $unit/$wrapper" }
    return [lindex $found 0]
}

proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }

# place_macro puts the pins on tracks, which can move a macro by a few nm past the core
# edge that it should be flush with; it is then moved back by one M4 pitch.
proc place_sram {inst x y orientation} {
    global core_left core_right core_bottom core_top
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr {[microns [$box xMax]] > $core_right ? -1 : ([microns [$box xMin]] < $core_left ? 1 : 0)}]
    set shift_y [expr {[microns [$box yMax]] > $core_top ? -1 : ([microns [$box yMin]] < $core_bottom ? 1 : 0)}]
    if {$shift_x || $shift_y} {
        set pitch 0.048
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation $orientation \
            -location [list [expr {$x + $shift_x * $pitch}] [expr {$y + $shift_y * $pitch}]]
        set box [$inst getBBox]
    }
    $inst setPlacementStatus LOCKED
    puts [format "macro: %-34s %-18s %-2s at %8.3f %8.3f" [plain_name $inst] [[$inst getMaster] getName] \
        $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# A pair is a 64-bit MV macro in MY and a 32-bit field macro in R0 across one channel.
# Returns the x where the pair ends.
proc place_pair {mv mode x y} {
    global pair_channel
    place_sram $mv $x $y MY
    set x [expr {$x + [macro_width $mv] + $pair_channel}]
    place_sram $mode $x $y R0
    expr {$x + [macro_width $mode]}
}

# North band: the above-row store as four pairs, flush with the west and north edges.
# Pairs stand back to back one halo apart.
set x $core_left
for {set bank 0} {$bank < 4} {incr bank} {
    set mv [find_macro fakeram_256x64 u_nbr u_above_mv$bank]
    set mode [find_macro fakeram7_256x32 u_nbr u_above_mode$bank]
    set end [place_pair $mv $mode $x [expr {$core_top - [macro_height $mv]}]]
    set x [expr {$end + $macro_halo}]
}
set north_band_bottom [expr {$core_top - [macro_height $mv]}]

# Microcode: upright in the south-east, its top two halos below the north band's level,
# the west bank in MY and the east bank in R0 facing one channel for the next-address mux
# and capture registers. The strip east of it keeps the MVD add and output FIFO at the
# mc_ pins.
set ucode_west [find_macro fakeram_256x128 u_seq u_ucode0]
set ucode_east [find_macro fakeram_256x128 u_seq u_ucode1]
set ucode_top [expr {$north_band_bottom - 2 * $macro_halo}]
set ucode_bottom [expr {$ucode_top - [macro_height $ucode_east]}]
set ucode_east_x [expr {$core_right - $east_strip - [macro_width $ucode_east]}]
set ucode_west_x [expr {$ucode_east_x - $microcode_channel - [macro_width $ucode_west]}]
place_sram $ucode_west $ucode_west_x $ucode_bottom MY
place_sram $ucode_east $ucode_east_x $ucode_bottom R0

# Candidate scratch: a pair of register files flush with the south edge just west of the
# microcode, under the prune unit. The low half faces the high half across one channel.
set scratch_low [find_macro fakeregfile_128x64 u_scratch u_lo]
set scratch_high [find_macro fakeregfile_128x64 u_scratch u_hi]
set scratch_width [expr {[macro_width $scratch_low] + $pair_channel + [macro_width $scratch_high]}]
set scratch_x [expr {$ucode_west_x - 2 * $macro_halo - $scratch_width}]
place_sram $scratch_low $scratch_x $core_bottom MY
place_sram $scratch_high [expr {$scratch_x + [macro_width $scratch_low] + $pair_channel}] $core_bottom R0

# Collocated store: two pairs flush with the south edge beside the AXI4 pins, centred on
# the core unless that would crowd the scratch pair.
set col_mv0 [find_macro fakeram_256x64 u_col u_col_mv0]
set col_mode0 [find_macro fakeram7_256x32 u_col u_col_mode0]
set col_mv1 [find_macro fakeram_256x64 u_col u_col_mv1]
set col_mode1 [find_macro fakeram7_256x32 u_col u_col_mode1]
set pair_width [expr {[macro_width $col_mv0] + $pair_channel + [macro_width $col_mode0]}]
set col_width [expr {2 * $pair_width + $macro_halo}]
set col_x [expr {min(($core_left + $core_right - $col_width) / 2, $scratch_x - 2 * $macro_halo - $col_width)}]
set x [place_pair $col_mv0 $col_mode0 $col_x $core_bottom]
place_pair $col_mv1 $col_mode1 [expr {$x + $macro_halo}] $core_bottom
set col_top [expr {$core_bottom + [macro_height $col_mv0]}]

# Keep-outs
# Rows are cut 5 um around every macro by the tap step below. Channels between the
# macros of a row get soft blockages so that global placement leaves them to the
# router; the microcode channel is left open for the logic that belongs there.
set channel_limit 30.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channels 0
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        if {$first in [list $ucode_west $ucode_east] && $second in [list $ucode_west $ucode_east]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        set limit [expr {round($channel_limit * $dbu)}]
        if {$gap_y > 0 && $gap_y < $limit && $gap_x < 0} {
            set x_low [expr {max([$a xMin], [$b xMin])}]
            set x_high [expr {min([$a xMax], [$b xMax])}]
            set y_low [expr {min([$a yMax], [$b yMax])}]
            set y_high [expr {max([$a yMin], [$b yMin])}]
        } elseif {$gap_x > 0 && $gap_x < $limit && $gap_y < 0} {
            set x_low [expr {min([$a xMax], [$b xMax])}]
            set x_high [expr {max([$a xMin], [$b xMin])}]
            set y_low [expr {max([$a yMin], [$b yMin])}]
            set y_high [expr {min([$a yMax], [$b yMax])}]
        } else {
            continue
        }
        set between 0
        foreach other $macros {
            set c [$other getBBox]
            if {[$c xMin] < $x_high && [$c xMax] > $x_low && [$c yMin] < $y_high && [$c yMax] > $y_low} { incr between }
        }
        if {$between} continue
        set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
        $blockage setSoft
        puts [format "keep-outs: channel %.1f %.1f %.1f %.1f between %s and %s" [microns $x_low] [microns $y_low] \
            [microns $x_high] [microns $y_high] [plain_name $first] [plain_name $second]]
        incr channels
    }
}
puts "keep-outs: $channels channel blockages"

# The ECO area north of the collocated store stays at 60% density or less, so that the
# range check on collocated MVs can be added there after sign-off.
set eco_low [expr {round(($col_top + $macro_halo) * $dbu)}]
set eco_high [expr {round(($col_top + $macro_halo + $eco_depth) * $dbu)}]
set eco_left [expr {round($col_x * $dbu)}]
set eco_right [expr {round(($col_x + $col_width) * $dbu)}]
set eco_blockage [odb::dbBlockage_create $block $eco_left $eco_low $eco_right $eco_high]
$eco_blockage setMaxDensity [expr {100 * $eco_density}]
puts [format "keep-outs: ECO area %.1f %.1f %.1f %.1f at %d%% density" \
    [microns $eco_left] [microns $eco_low] [microns $eco_right] [microns $eco_high] [expr {round(100 * $eco_density)}]]

# Pins
source flow/pins.tcl

# Scan flops
set swapped [swap_scan_flops]
if {$swapped != $flop_count} { error "floorplan: $swapped flops swapped, $flop_count expected" }

# Collocated registers
# The capture registers of the collocated macros and the hold register stay in the ECO
# area. Placed freely they drift towards the vector registers, up to 150 um east, and the
# range check that the ECO taps from them would start on long wires.
set col_region [odb::dbRegion_create $block col_registers]
$col_region setRegionType INCLUSIVE
odb::dbBox_create $col_region $eco_left $eco_low $eco_right $eco_high
set col_group [odb::dbGroup_create $col_region col_registers]
set col_registers 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_mem/u_col/(g_half\[\d\]\.g_half\d\.u_col_(mv|mode)\d/rdata|rd_hold_data)\[} $name]} {
        $col_group addInst $inst
        incr col_registers
    }
}
puts "keep-outs: $col_registers collocated registers kept in the ECO area"

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl

# Routing layers
set_routing_layers -signal $signal_layers

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: utilization %.2f%% (scan-inserted cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area [expr {$core_width * $core_height}]]

write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
