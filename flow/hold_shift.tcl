# Shift-mode hold

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use_cells
set stage_dir $flow_build/hold_shift
file mkdir $stage_dir

# Repair hold with both clocks from the tester source
# The functional constraints cut hold between clk and hclk, but in shift both come from one source and
# the synchronizer first stages, which are not on a chain, capture across the domains. The margin covers
# what routing takes, since the ECO repairs in the functional mode only.
estimate_parasitics -placement
report_stage_timing hold_shift before
repair_timing -hold -hold_margin 0.2

# Legalize
detailed_placement -max_displacement {500 300}
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "detailed placement left illegal cells"
}
global_connect

estimate_parasitics -placement
report_stage_timing hold_shift
report_utilization hold_shift

write_stage hold_shift
