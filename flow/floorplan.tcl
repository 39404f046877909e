# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist and constraints
read_physical_libraries
read_timing_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers
remove_buffers

# Swap in scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs here. The chains are
# stitched after global placement.
set_dft_config -max_chains 8
scan_replace
report_dft_config

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the frozen outline
# The L was sized once, at 52% utilization, from the synthesis of the frozen RTL. Every run keeps it, so a
# netlist that no longer fits stops here instead of growing the block.
set die_width 1815.84
set die_height 1648.08
set notch_width 726.24
set notch_height 657.72
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

# Query the macro sizes
set tech_db [ord::get_db]
set bb_master [$tech_db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set plane_master [$tech_db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bb_width [expr {double([$bb_master getWidth]) / $dbu}]
set bb_height [expr {double([$bb_master getHeight]) / $dbu}]
set plane_width [expr {double([$plane_master getWidth]) / $dbu}]
set plane_height [expr {double([$plane_master getHeight]) / $dbu}]
set halo 5.0

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]

set die_points [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_points [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_y1 $core_x0 $core_y1]
initialize_floorplan -die_area $die_points -core_area $core_points -site CoreSite
set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, core L %.0f um2, utilization %.1f%%" \
    $die_width $die_height $notch_width $notch_height $core_l_area [expr {100.0 * $utilization}]]

# Stop when the cells no longer fit
# The clock tree and timing repair add about six points, and the frozen netlist routed clean at 58% final.
set utilization_max 0.56
if {$utilization > $utilization_max} {
    stage_fail [format "utilization %.1f%% is over %.0f%% in the frozen outline" [expr {100.0 * $utilization}] \
        [expr {100.0 * $utilization_max}]]
}

# Put tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Routing layers
# TopMetal2 belongs to the chip grid and gets no tracks.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1

# Block buffer stack
# Both macro types have every signal pin on their bottom edge. R0 faces the pins south and MX faces
# them north, so each pair faces a shared channel that opens east into the corridor.
set macro_gap [expr {2 * $halo}]
set bb_channel 120.0
set y [expr {$core_y1 - $bb_height}]
place_macro -macro_name [[find_macro *u_bb_e0*] getName] -location [list $core_x0 $y] -orientation R0 -exact
set y [expr {$y - $bb_channel - $bb_height}]
place_macro -macro_name [[find_macro *u_bb_e1*] getName] -location [list $core_x0 $y] -orientation MX -exact
set y [expr {$y - $macro_gap - $bb_height}]
place_macro -macro_name [[find_macro *u_bb_o0*] getName] -location [list $core_x0 $y] -orientation R0 -exact
set y [expr {$y - $bb_channel - $bb_height}]
place_macro -macro_name [[find_macro *u_bb_o1*] getName] -location [list $core_x0 $y] -orientation MX -exact
set bb_bottom $y

# Plane pair and profile macro
# The profile macro sits right under u_plane1 with its pins south, toward open rows. A channel
# between the two would be a pocket on the pinless side of u_plane1, where plane logic spills and
# then reaches its pins only around the macro's west end.
set plane_channel 120.0
set x [expr {$core_x1 - $plane_width}]
set y [expr {$core_notch_y - $plane_height}]
place_macro -macro_name [[find_macro *u_plane0*] getName] -location [list $x $y] -orientation R0 -exact
set y [expr {$y - $plane_channel - $plane_height}]
place_macro -macro_name [[find_macro *u_plane1*] getName] -location [list $x $y] -orientation MX -exact
set x [expr {$core_x1 - $bb_width}]
set y [expr {$y - $macro_gap - $bb_height}]
place_macro -macro_name [[find_macro *u_prof*] getName] -location [list $x $y] -orientation R0 -exact
set profile_x $x

# Add macro halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set h [expr {round($halo * $dbu)}]
        odb::dbBox_create $inst $h $h $h $h
    }
}

# Block the corridor against the notch
# The buses need about 125 um, so the rest of the space east of the block buffer is left as a strip
# for the operand steering, which the placement stage puts there.
set corridor_width 135.0
set corridor_x0 [expr {round(($core_notch_x - $corridor_width) / $site_width) * $site_width}]
set corridor [list $corridor_x0 $core_notch_y $core_notch_x $core_y1]
create_blockage -region $corridor
puts [format "floorplan: corridor %.2f um wide, x %.2f to %.2f, y %.2f to %.2f" \
    [expr {$core_notch_x - $corridor_x0}] $corridor_x0 $core_notch_x $core_notch_y $core_y1]

# Block the notch
# The global placer spreads cells over the bounding box of the core, so the notch needs a hard blockage.
create_blockage -region [list $core_notch_x $core_notch_y $core_x1 $core_y1]

# Cut rows under macros and halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place pins along an edge segment, one track pitch multiple apart
proc place_pin_row {names layer edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    if {$layer eq "Metal2"} {
        set pitch 0.48
        set size {0.2 1.0}
    } else {
        set pitch 0.42
        set size {1.0 0.2}
    }
    set step [expr {floor($step / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        stage_fail "$count pins do not fit between $from and $to on the $edge edge"
    }
    set position [expr {ceil(($from + $step / 2) / $pitch) * $pitch}]
    foreach name $names {
        switch $edge {
            south {set location [list $position 0.5]}
            west {set location [list 0.5 $position]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Stream pins beside ingest, below the block buffer stack
set stream [port_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}]
place_pin_row $stream Metal3 west [expr {$bb_bottom - 200.0}] [expr {$bb_bottom - 20.0}]

# South pins west of the profile macro
set south [port_names {scan_in[*] scan_en test_mode hclk hresetn hsel hwrite hready htrans[*] hsize[*] \
    haddr[*] hwdata[*] hreadyout hresp hrdata[*] irq rst_n clk scan_out[*]}]
place_pin_row $south Metal2 south [expr {$core_x0 + 40.0}] [expr {$profile_x - 40.0}]

# Check that every port was placed
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        stage_fail "port [$term getName] has no location"
    }
}

write_stage floorplan
write_def $flow_build/floorplan/$design.def
