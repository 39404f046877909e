# Power grid

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage floorplan

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins for the chip grid above. TopMetal2 is left empty.
# Each Metal1 rail gets a via stack up to TopMetal1 at every strap of its net. The core has no Metal5
# straps, because a strap lying over a rail blocks that rail's stacks, and such rails, fed from one
# stack each, drooped by 4% at their far ends.
set top_width 2.2
set top_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Every macro brings VDD!, VDDARRAY! and VSS! up as full-height Metal4 pins, with VDDARRAY! only on
# the array side. Metal5 pairs every 15 um cross all three on both macro types in either orientation.
set macro_pitch 15.0
set strap_width 1.8
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_pitch -offset 3.0 -spacing 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply reaches the grid
check_supplies

write_stage pdn
