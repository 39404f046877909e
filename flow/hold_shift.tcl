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
# the synchronizer first stages, which are not on a chain, capture across the domains; chain 0 also
# crosses from hclk to clk behind its lockup latch. Every other shift path is a functional one too (scan
# hops included, since the functional constraints leave scan_en free), and the clock tree stage has
# repaired those already. The margin is the clock tree stage's: the ECO stage repairs shift hold
# again on the extracted routed design, where the flow's slack is sign-off's (record "Second whole
# sign-off run"), so no margin is held here for what routing takes. Release 1.0 repaired to 0.2 ns
# here, which put 3,444 delay cells on scan hops and functional paths that no mode needed.
estimate_parasitics -placement
report_stage_timing hold_shift before
repair_timing -hold -hold_margin 0.05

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
