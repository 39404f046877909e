# Profile unit placement

set out_dir $::env(PROFILE_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Read the synthesized unit
read_db $::env(PROFILE_ODB)
read_sdc $::env(PROFILE_SDC)
source $platform_dir/setRC.tcl

# Size the core from the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set utilization 0.5
set halo 20.0
set margin 10.0
set macro_width 0.0
set macro_height 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
    set macro_height [expr {$macro_height + double([$master getHeight]) / $dbu + $halo}]
}
set core_width [expr {max($macro_width + 2 * $halo, sqrt($cell_area / $utilization))}]
set logic_height [expr {$cell_area / $utilization / $core_width}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil(($logic_height + $macro_height) / 3.78) * 3.78}]
puts "profile: [format %.0f $cell_area] um2 of cells, core [format %.1f $core_width] x [format %.1f $core_height] um"

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/make_tracks.tcl

# Stack the macros against the north edge with their pins facing the logic
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu + $halo}]
set top [expr {double([$core yMax]) / $dbu}]
foreach inst $macros {
    set master [$inst getMaster]
    set top [expr {$top - double([$master getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $left $top] -orientation R0
    set top [expr {$top - $halo}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Swap in scan flops and stitch one chain
set_dft_config -max_chains 1
scan_replace
execute_dft_plan
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "profile: $scan_count scan flops"

# Place the cells, then the pins beside them, then the cells again
global_placement -skip_io -density 0.65
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
# Timing-driven mode crashed here in its virtual rebuffering (signal 11 in the Nesterov gradient
# update), so the cells are placed for wire length and repaired afterwards.
global_placement -density 0.65
estimate_parasitics -placement

# Trace the loop registers
source $::env(PROFILE_REPORT)

# Repair slew and load, then legalize
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
puts "profile: timing after repair_design"
::report_slack repair_design

# Repair setup with a margin for the 0.6 ns that global routing reads worse
repair_timing -setup -setup_margin 0.7
detailed_placement
check_placement
estimate_parasitics -placement
puts "profile: timing after repair_timing"
::report_slack repair_timing
write_db $out_dir/scd_profile_placed.odb
puts [exec cat $out_dir/scd_profile_slack.part]

# Hold the placed loop to 0.6 ns at the slow corner
set placed_slack $::loop_slack(slow,setup)
if {$placed_slack < 0.6} {
    error "profile: FAIL, loop slack [format %.3f $placed_slack] ns at the slow corner, 0.6 ns needed"
}
file rename -force $out_dir/scd_profile_slack.part $out_dir/scd_profile_slack.txt
puts "profile: PASS, loop slack [format %.3f $placed_slack] ns at the slow corner"
