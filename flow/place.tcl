# Placement

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage pdn
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Global placement
set place_density 0.62
global_placement -density $place_density -routability_driven -timing_driven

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
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Resize for setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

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
