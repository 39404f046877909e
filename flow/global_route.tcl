# Global routing

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage place
set block [ord::get_db_block]
set stage_dir $flow_build/global_route
file mkdir $stage_dir

# Set layers and capacity
set_routing_capacity

# Route
# The router writes no congestion report when nothing overflows, so an old one is removed first.
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Find the corridor and the notch corner
# The corridor is the hard blockage west of the notch blockage, and the corner is the square of the
# same width directly below it, where the buses turn into the south arm.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
lassign [lindex [lsort -real -index 0 $hard] 0] corridor_x0 corridor_y0 corridor_x1 corridor_y1
set corner_y0 [expr {$corridor_y0 - ($corridor_x1 - $corridor_x0)}]
set regions [dict create \
    corridor [list $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1] \
    corner [list $corridor_x0 $corner_y0 $corridor_x1 $corridor_y0]]

# Sum the overflow by region and draw each overflowing cell of the routing grid
set overflow [dict create total 0 corridor 0 corner 0]
set overlay [open $stage_dir/overflow.txt w]
if {[file exists $stage_dir/congestion.rpt]} {
    set report [open $stage_dir/congestion.rpt r]
} else {
    set report [open /dev/null r]
}
while {[gets $report line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict incr overflow total $amount
        dict for {name box} $regions {
            lassign $box rx0 ry0 rx1 ry1
            if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
                dict incr overflow $name $amount
            }
        }
        puts $overlay "$x0 $y0 $x1 $y1 $amount"
    }
}
close $report
close $overlay
set metrics [open $stage_dir/overflow_summary.txt w]
dict for {name amount} $overflow {
    puts "global_route: overflow $name $amount"
    puts $metrics "overflow_$name $amount"
}
close $metrics

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_stage_timing global_route
report_utilization global_route

# Write the picture, and the database only if the corridor and the corner are clear
write_def $stage_dir/$design.def
draw_picture global_route $stage_dir/overflow.txt
if {[dict get $overflow corridor] + [dict get $overflow corner] > 0} {
    write_db $stage_dir/$design.failed.odb
    stage_fail "global routing overflows in the corridor or the notch corner"
}
write_stage global_route
