# Final database and views

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage pins_hold
set block [ord::get_db_block]
set stage_dir $flow_build/final
file mkdir $stage_dir

# Connect the supplies of fill and diodes
global_connect
check_supplies

# Write the database, DEF and netlist
# extract_parasitics drops the router's patches, so everything is written before it.
write_stage final
write_def $stage_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/$design.v

# Check that no signal net has wires on TopMetal2
set def [open $stage_dir/$design.def r]
set section ""
set misplaced 0
while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line -> section]} {
        continue
    }
    if {$section eq "NETS" && [string match *TopMetal2* $line]} {
        incr misplaced
    }
}
close $def
if {$misplaced > 0} {
    stage_fail "$misplaced signal wire segments on TopMetal2"
}
puts "final: no signal wire on TopMetal2"

# Time on the parasitics extracted after the ECO
read_corner_parasitics pins_hold
report_stage_timing final
report_utilization final
report_clock_skew -scenes slow -digits 3 > $stage_dir/skew_slow.rpt
report_clock_skew -scenes fast -digits 3 > $stage_dir/skew_fast.rpt
draw_picture final
