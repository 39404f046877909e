# Clock tree

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage place
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set stage_dir $flow_build/cts
file mkdir $stage_dir

# Take the SRAM clock pins off the tree
# The tree builder clocks macros on a tree of their own, balanced to the registers. They are hung on
# the register tree afterwards, at a point that clocks them ahead of their launch and capture registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            $iterm disconnect
        }
    }
    lappend macro_clocks [list $inst $pins]
}
puts "cts: [llength $macro_clocks] macros taken off the clock net"

# Build the trees
# The IHP fanout limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most.
# A leaf buffer drives eight clock pins at most. Leaves and branches are buf_8, and no dummy loads
# are added. The first release 1.1 runs had buf_4 leaves, whose stage took 0.17 to 0.23 ns at the
# slow corner, the slowest of the tree, and whose arrivals spread once routed (record "Why the
# release 1.1 clock tree spread after routing"); buf_8 leaves cost 7,600 um2 more on the eighth
# sign-off run's placement (run cts_leaf_buf8). Release 1.0 let the builder choose: it put buf_16 on all 792 leaves and
# 386 branches and added 361 dummy loads, for clock pins at 37 ps of slew where 150 ps is the limit.
# On one placement the smaller tree took the tree from 1,546 cells and 59,300 um2 to 1,185 cells and
# 20,900 um2, and the clock group's power at the slow corner from 24.5 to 11.0 mW (default activity),
# with the same spread of register arrivals, their mean 0.12 ns later, and clock-pin slew at most
# 139 ps at the slow corner before routing.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_8 \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none \
    -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move registers off branch nets
attach_stray_sinks
estimate_parasitics -placement

# Find the register arrival at the slow corner
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > 0.0} {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set count [llength $register_arrivals]
set median_arrival [lindex $register_arrivals [expr {$count / 2}]]
puts [format "cts: %d register clock pins, arrival %.3f to %.3f ns, median %.3f ns at the slow corner" \
    $count [lindex $register_arrivals 0] [lindex $register_arrivals end] $median_arrival]

# Hang each macro on the tree ahead of the registers
# The macro data inputs need up to 1.05 ns of hold at the slow corner, while the macro reads leave
# a few ns of setup to spare, so each macro is clocked about 0.5 ns before the median register. A
# buffer beside the macro is driven from the clock buffer whose arrival, plus about 0.3 ns for the
# new buffer and its wire, comes closest to that, with nearby buffers preferred. Each tree net takes
# one macro at most: in the eighth sign-off run three macros hung on each of two level-3 nets, whose
# buffers then carried three wires to the macros and took 0.24 ns on the global-route estimate where
# the placement estimate gave 0.14 ns, which made the block buffer columns and u_plane behind them
# the latest registers after routing (record "Why the release 1.1 clock tree spread after routing").
# A trial that placed the buffer beside the tree net instead, to keep the wire off the tree, left
# wires that cross other macros and 172 routing violations over the block buffer SRAMs after 15
# iterations of the router (same record, run signoff_ninth_stopped).
set macro_early 0.5
set macro_stage 0.3
set target [expr {$median_arrival - $macro_early}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Walk the clk tree through its buffers, stopping at the clock gates
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lassign [$inst getLocation] x y
        lappend candidates [list $output $arrival $x $y]
        lappend nets $output
    }
}
puts "cts: [llength $candidates] buffers in the clk tree"
set dbu [$block getDbUnitsPerMicron]
set macro_nets {}
foreach entry $macro_clocks {
    lassign $entry macro pins
    if {[llength $pins] == 0} {
        continue
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_cost ""
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {[dict exists $macro_nets [$net getName]]} {
            continue
        }
        set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
        set cost [expr {abs($arrival + $macro_stage - $target) + 0.3 * $distance / 1000.0}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        stage_fail "no clock buffer found to drive [$macro getName]"
    }
    dict set macro_nets [[lindex $best 0] getName] 1
    set name "[string map {/ _} [$macro getName]]_clock"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set macro_net [odb::dbNet_create $block $name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm X] connect $macro_net
    foreach pin $pins {
        $pin connect $macro_net
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hung on %s (arrival %.3f ns)" [$macro getName] [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement

# Report the macro clock arrivals against the registers
set lines {}
foreach entry $macro_clocks {
    lassign $entry macro pins
    foreach pin $pins {
        set name "[$macro getName]/[[$pin getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        lappend lines [format "%-40s %.3f ns, %.3f ns before the median register" $name $arrival \
            [expr {$median_arrival - $arrival}]]
    }
}
set report [open $stage_dir/macro_clocks.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Balance hclk to clk
# In shift both clocks come from one tester source, and the hclk tree, with 99 registers, reaches
# them some 1.9 ns before the clk tree reaches its own at the slow corner. Every path from hclk to
# clk then missed hold in shift by up to 1.3 ns, and per-path repair put 48 delay cells on the paths
# into 33 such gate and register inputs. Delay cells at the hclk root, added one by one until the
# hclk registers' mean arrival is within 0.15 ns of clk's, took three cells on the same placement and
# left no shift hold endpoint to repair, at the same slack in both modes. The port budgets of both clocks count from their own
# mean arrival, so functional slack is unchanged; the hclk port's insertion delay grows by as much.
proc mean_register_arrival {clock} {
    set arrivals [register_arrivals $clock]
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}
set target [mean_register_arrival clk]
set port_net [[$block findBTerm hclk] getNet]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
while {[mean_register_arrival hclk] < $target - 0.15} {
    if {$added == 8} {
        stage_fail "eight delay cells did not bring hclk within 0.15 ns of clk"
    }
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set cell [odb::dbInst_create $block $delay_master hclk_balance_$added]
    set net [odb::dbNet_create $block hclk_balance_${added}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $port_net
    [$cell findITerm X] connect $net
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
}
puts [format "cts: %d delay cells at the hclk root, mean register arrival %.3f ns for hclk and %.3f ns for clk" \
    $added [mean_register_arrival hclk] $target]
detailed_placement -max_displacement {500 300}
global_connect
estimate_parasitics -placement

# Even out the tree
# Late leaves are moved after the macros and hclk's delay cells are in place, so that the arrivals
# they are judged on carry those loads.
trim_late_leaves 0.25 100.0
estimate_parasitics -placement

# Time with the port budgets that follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 3 > $stage_dir/skew_before_repair.rpt

# Repair setup, then hold at both corners
# The setup margin covers part of what global routing will take (the 2.1 ns that the global-route
# estimate lost against this stage in record "Release 1.0 baseline"); the route stage repairs the
# rest. The hold margin of 0.05 ns is the one with which every release so far kept positive hold at
# sign-off (+0.025 ns in record "Fifth sign-off run"); 'signoff help closing' reports 0.03 ns as
# enough on this kit.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05

# Legalize
detailed_placement -max_displacement {500 300}
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "detailed placement left illegal cells"
}
global_connect

# Report clock and timing
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 3 > $stage_dir/skew_slow.rpt
report_clock_skew -scenes fast -digits 3 > $stage_dir/skew_fast.rpt
report_clock_latency -scenes slow -digits 3 > $stage_dir/latency_slow.rpt
report_clock_latency -scenes fast -digits 3 > $stage_dir/latency_fast.rpt
report_stage_timing cts
report_utilization cts

write_stage cts
