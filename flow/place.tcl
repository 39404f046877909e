# Placement

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage pdn
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Place with the nominal wire estimates
# With the slow corner's capacitance the timing-driven placer pulled the block buffer registers
# toward the channel mouths, 40% more cells landed there, and global routing overflowed at the mouths.
source $platform_dir/setRC.tcl

# Find the strip between the block buffer and the corridor
set corridor_x0 ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && ![$blockage isSystemReserved] && ($corridor_x0 eq "" || [$box xMin] < $corridor_x0)} {
        set corridor_x0 [$box xMin]
        set strip_y0 [$box yMin]
        set strip_y1 [$box yMax]
    }
}
set strip_x0 [[[find_macro *u_bb_e0*] getBBox] xMax]
set strip_x0 [expr {$strip_x0 + round(5.0 * [$block getDbUnitsPerMicron])}]
set strip_x1 $corridor_x0

# Keep the strip free during global placement
set strip_blockage [odb::dbBlockage_create $block $strip_x0 $strip_y0 $strip_x1 $strip_y1]

# Global placement
set place_density 0.62
global_placement -density $place_density -routability_driven -timing_driven
odb::dbBlockage_destroy $strip_blockage

# Move the operand steering into the strip
# The placer packs u_steer into the odd block buffer channel, and its 256 operand bits then cross
# u_bb_o1 on TopMetal1, where global routing overflows. Its cells are spread evenly over the strip
# by rank, keeping their order in x and in y, so the buses leave through the channel mouths. OpenROAD's
# fence regions can't be used here, because the global placer counts the notch as fixed area inside
# every region and diverges (GPL-0305).
set steer {}
foreach inst [$block getInsts] {
    if {[string match u_steer/* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend steer [list $inst $x $y]
    }
}
if {[llength $steer] == 0} {
    stage_fail "no u_steer cells found"
}
set edge [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set to_x0 [expr {$strip_x0 + $edge}]
set to_y0 [expr {$strip_y0 + $edge}]
set width [expr {$strip_x1 - $strip_x0 - 2 * $edge}]
set height [expr {$strip_y1 - $strip_y0 - 2 * $edge}]
set count [llength $steer]
set rank 0
foreach entry [lsort -integer -index 1 $steer] {
    dict set new_x [lindex $entry 0] [expr {round($to_x0 + ($rank + 0.5) / $count * $width)}]
    incr rank
}
set rank 0
foreach entry [lsort -integer -index 2 $steer] {
    set inst [lindex $entry 0]
    $inst setLocation [dict get $new_x $inst] [expr {round($to_y0 + ($rank + 0.5) / $count * $height)}]
    incr rank
}
puts [format "place: moved %d u_steer cells into the strip, x %.2f to %.2f" $count [microns $strip_x0] [microns $strip_x1]]

# Stitch the scan chains by location
source $flow_dir/scan_chains.tcl

# Buffer the ports, scan outputs included, and spread scan_en from its port buffer
buffer_ports
source $flow_dir/scan_enable.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained
tee -variable setup_log {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[regexp {Warning|WARNING|unconstrained|no clock} $setup_log]} {
    stage_fail "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Repair slew, capacitance and fanout
# The margins leave room for nets that global routing makes longer than their placement estimate:
# the route stage repairs on global-route parasitics again, and every ECO pass after it, because
# nets rerouted around new cells made the slew and capacitance misses that the third sign-off run
# still had (record "Third whole sign-off run", section Causes of what is left).
repair_design -slew_margin 20 -cap_margin 20
source $flow_dir/tie_cells.tcl

# Resize for setup at the slow corner
# Setup reads worse once global routing replaces the placement estimate: in the release 1.0 build of
# record "Release 1.0 baseline" the clock tree stage ended at +0.035 ns and the global-route estimate
# read -2.144 ns on the long nets before the route stage repaired it (record "Profile unit placed
# alone" expected 0.6 ns on the loop). Every path is repaired to a 0.5 ns margin here, where repair is still
# cheap.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5

# Legalize
# The global placer leaves a few cells in the notch and the corridor, up to several hundred um from the
# nearest free row, which is beyond the legalizer's default reach (the limits are in um).
detailed_placement -max_displacement {1000 600}
optimize_mirroring
detailed_placement -max_displacement {1000 600}
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "detailed placement left illegal cells"
}

# Connect the supplies of the new cells
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_stage_timing place
report_utilization place
report_checks -path_delay max -scenes slow -from [get_ports scan_en] -fields {fanout cap slew} -digits 3 \
    > $flow_build/place/scan_enable_slow.rpt

write_stage place
write_def $flow_build/place/$design.def
draw_picture place
