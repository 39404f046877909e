# Placement

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage pdn
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Hold the placement blockages back from the global placer
# It counts every blockage as fixed area inside the steering fence, which then shows a negative
# utilization and diverges (GPL-0305). Rows are cut under the corridor and absent in the notch, so
# the placer keeps out of both without them.
set held_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend held_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
}

# Global placement
set place_density 0.62
global_placement -density $place_density -routability_driven -timing_driven

# Restore the blockages
foreach held $held_blockages {
    lassign $held x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $blockage setSoft
    }
}

# Stitch the scan chains by location
source $flow_dir/scan_chains.tcl

# Buffer the ports, scan outputs included
buffer_ports
estimate_parasitics -placement

# Check that every endpoint is constrained
tee -variable setup_log {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[regexp {Warning|WARNING|unconstrained|no clock} $setup_log]} {
    stage_fail "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Repair slew, capacitance and fanout
# The margins leave room for nets that global routing makes longer than their placement estimate.
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Resize for setup at the slow corner
# Setup reads about 0.6 ns worse once global routing replaces the placement estimate, so every path
# is repaired to a 0.5 ns margin here, where repair is still cheap.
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
foreach net {VDD VSS} {
    tee -variable grid_log [list check_power_grid -net $net]
    if {[regexp {WARNING|ERROR} $grid_log]} {
        stage_fail "$net has unconnected shapes or instances"
    }
}

# Report timing
estimate_parasitics -placement
report_stage_timing place
report_utilization place

write_stage place
write_def $flow_build/place/$design.def
draw_picture place
