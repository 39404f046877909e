# Route again, in a session of its own, the nets that an ECO pass left with routing violations
#
# The closing runs of release 1.1 ended their first ECO pass with four shorts between two rerouted
# nets and the Metal5 straps of the macro grid over u_bb_o1 (records "Sixth sign-off run, stopped in
# the first ECO pass" and "Seventh sign-off run, stopped in the first ECO pass again"). Each net
# crosses the macro from the channel north of it to loads south of it; global routing counts the
# Metal5 tracks between the straps, gave both nets Metal5 guides over the macro, and the detailed
# router jogged across the straps next to the south edge. Taking the wires off and routing again in
# the pass's own session gave the same guides and the same shorts, since a region adjustment there
# changed no guide. This script loads the pass's database in a new session, closes Metal5 over
# every SRAM to the global router, takes the wires off the nets that the detailed route report
# names, and routes them again: they cross a macro on TopMetal1 and put their via stacks down clear
# of it, beyond the Metal4 band that set_routing_capacity closes. Nets without a violation keep
# their wires. The stage fails if any routing violation or antenna net is left.
#
# RETRY_STAGE names the stage whose database and detailed route report are read.

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set stage $::env(RETRY_STAGE)
set stage_dir $flow_build/$stage
set report $stage_dir/drc.rpt
if {![file exists $report]} {
    stage_fail "$report is missing, route the $stage stage first"
}
set violations [llength [violating_signal_nets $report all]]
if {$violations == 0} {
    puts "$stage: the detailed route report names no violation, nothing to route again"
    exit 0
}
set nets [violating_signal_nets $report]
if {[llength $nets] == 0} {
    stage_fail "$violations routing violations in $report name no signal net"
}

load_stage $stage
puts "$stage: routing [llength $nets] nets again off Metal5 over the SRAMs: [join $nets { }]"
set_routing_capacity
close_metal5_over_srams
global_route -start_incremental
destroy_net_wires $nets
global_route -end_incremental
detailed_route -output_drc $stage_dir/retry_drc.rpt -output_maze $stage_dir/retry_maze.log \
    -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

if {![file exists $stage_dir/retry_drc.rpt]} {
    stage_fail "the second route wrote no report"
}
set violations [llength [violating_signal_nets $stage_dir/retry_drc.rpt all]]
set antennas [check_antennas -report_file $stage_dir/retry_antenna.rpt]
puts "$stage: after the second route $violations detailed routing violations, $antennas nets with antenna violations"
write_stage $stage
if {$violations > 0 || $antennas > 0} {
    stage_fail "the second route of the $stage stage left $violations routing violations and $antennas antenna nets"
}
