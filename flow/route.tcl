# Routing

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage hold_shift
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set stage_dir $flow_build/route
file mkdir $stage_dir

# Route globally
# The router writes no congestion report when nothing overflows, so an old one is removed first.
set_routing_capacity
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Stop on any overflow
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
    set report [open $stage_dir/congestion.rpt r]
    while {[gets $report line] >= 0} {
        if {[regexp {overflow:(\d+)} $line -> amount]} {
            incr overflow $amount
        }
    }
    close $report
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    write_db $stage_dir/$design.failed.odb
    stage_fail "global routing overflows by $overflow, detailed routing not started"
}

# Repair timing on the routed estimate
# Extraction after detailed routing read up to 0.67 ns worse than this estimate on long nets with
# weak drivers (record "Routed database of the frozen RTL"), so setup is repaired to a 0.4 ns margin
# here. The slew, capacitance and hold margins are the placement and clock tree stages'.
estimate_parasitics -global_routing
report_stage_timing route global
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.05

# Legalize and reroute the nets that moved
global_route -start_incremental
detailed_placement -max_displacement {500 300}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage_timing route repaired

# Repair antennas
# The SRAM LEFs carry antenna areas, so the macro pins are covered too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "antenna repair left illegal cells"
}

# Fill, route in detail and repair the antennas that routing left
lassign [route_detail_and_antennas route] violations antennas

write_stage route
if {$violations > 0 || $antennas > 0} {
    stage_fail "routing left $violations violations and $antennas antenna nets"
}
