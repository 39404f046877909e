# ECO 1: saturating DROPPED count

source [file join [file dirname [info script]] .. flow common.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage final
set block [ord::get_db_block]
set stage eco1
set stage_dir $flow_build/$stage
file mkdir $stage_dir

# Find the dropped counter
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_ingest/dropped\\\[*} [$inst getName]]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 16} {
    stage_fail "expected the 16 registers of u_ingest/dropped, found [llength $registers]"
}
set count_nets {}
foreach inst $registers {
    regexp {dropped\\\[(\d+)\\\]} [$inst getName] -> bit
    dict set count_nets $bit [[$inst findITerm Q] getNet]
}
puts "$stage: found the 16 registers of u_ingest/dropped"

# Collect the combinational cone of their D pins
# The walk stops at registers, latches, macros and ports, so the cone holds every gate between the
# counter's state and its next state.
proc is_cone_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match {sg13g2_*df*} [$master getName]] \
        || [string match {sg13g2_dl*} [$master getName]]}]
}
set cone {}
set pending {}
foreach inst $registers {
    lappend pending [[$inst findITerm D] getNet]
}
set visited {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[is_cone_boundary $driver] || [dict exists $cone [$driver getName]]} {
            continue
        }
        dict set cone [$driver getName] $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend pending [$input getNet]
            }
        }
    }
}
puts "$stage: the next-state cone of u_ingest/dropped holds [dict size $cone] cells"

# Find the increment enable
# The count steps when a bad frame ends a block beat that was accepted while active
# (stage_enable && block_beat && bad_frame in u_ingest). Synthesis forms that product in the one gate of
# the cone that reads stage_enable, a NAND, so the gate's output is low exactly when the count steps.
set enable_gates {}
dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "stage_enable"} {
            lappend enable_gates $inst
        }
    }
}
if {[llength $enable_gates] != 1} {
    stage_fail "expected one gate of the cone to read stage_enable, found [llength $enable_gates]"
}
set enable_gate [lindex $enable_gates 0]
if {![string match {sg13g2_nand*} [[$enable_gate getMaster] getName]]} {
    stage_fail "the enable gate [$enable_gate getName] is a [[$enable_gate getMaster] getName], not a NAND"
}
set step_low [[$enable_gate findITerm Y] getNet]

# Follow the repair buffers to the net that reaches the counter's gates
while {1} {
    set loads {}
    foreach iterm [$step_low getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match {sg13g2_buf_*} [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set step_low [[[lindex $loads 0] findITerm X] getNet]
}
set step_loads {}
foreach iterm [$step_low getITerms] {
    if {[$iterm isInputSignal]} {
        if {![dict exists $cone [[$iterm getInst] getName]]} {
            stage_fail "[$step_low getName] also drives [[$iterm getInst] getName], outside the counter"
        }
        lappend step_loads $iterm
    }
}
puts "$stage: the count steps when [$step_low getName] is low (from [$enable_gate getName], [[$enable_gate getMaster] getName])"

# Choose the enable gate's input that only registers drive
# The full flag is ANDed into that input, so the new gates lie on register paths alone and the timing
# from every port, s_axis_tlast and s_axis_tvalid among them, stays as it was.
proc reaches_port {net} {
    set pending [list $net]
    set visited {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || [is_cone_boundary [$iterm getInst]]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 0
}
set gated_pin ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
        [$enable_gate getITerms]] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] \
            && ![reaches_port [$iterm getNet]]} {
        set gated_pin $iterm
        break
    }
}
if {$gated_pin eq ""} {
    stage_fail "every input of [$enable_gate getName] has a port in its cone"
}
set gated_net [$gated_pin getNet]
puts "$stage: the full flag gates [$enable_gate getName]/[[$gated_pin getMTerm] getName] ([$gated_net getName]), which only registers drive"

# Free sites beside a point
# Fill cells lie end to end in the rows, so a run of them that is wide enough is free. The cell goes at
# the start of a fill cell, and what it leaves of the fill that it covers is filled again.
proc fill_runs {x y reach} {
    set block [ord::get_db_block]
    set fills {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) < $reach && abs($fy - $y) < $reach} {
            lappend fills [list $fy $fx [[$inst getMaster] getWidth] $inst]
        }
    }
    set runs {}
    set run {}
    foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
        lassign $fill fy fx width
        if {[llength $run] > 0} {
            lassign [lindex $run end] last_y last_x last_width
            if {$fy != $last_y || $fx != $last_x + $last_width} {
                lappend runs $run
                set run {}
            }
        }
        lappend run $fill
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

proc refill {name x y width orient} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    foreach size {8 4 2 1} {
        set master [$db findMaster sg13g2_fill_$size]
        while {$width >= [$master getWidth]} {
            set fill [odb::dbInst_create $block $master ${name}_fill[llength $added]]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            lappend added [$fill getName]
            set x [expr {$x + [$master getWidth]}]
            set width [expr {$width - [$master getWidth]}]
        }
    }
    return $added
}

set removed_fill {}
set added_fill {}
proc place_beside {master_name name x y} {
    global removed_fill added_fill stage
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set best {}
    foreach reach {20000 60000 200000} {
        foreach run [fill_runs $x $y $reach] {
            for {set first 0} {$first < [llength $run]} {incr first} {
                set covered 0
                for {set last $first} {$last < [llength $run] && $covered < $width} {incr last} {
                    set covered [expr {$covered + [lindex $run $last 2]}]
                }
                if {$covered < $width} {
                    break
                }
                lassign [lindex $run $first] fy fx
                set leftover [expr {$covered - $width}]
                set cost [expr {abs($fx + $width / 2 - $x) + abs($fy - $y) + ($leftover > 0 ? 2000 : 0)}]
                if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                    set best [list $cost $fx $fy $leftover [lrange $run $first [expr {$last - 1}]]]
                }
            }
        }
        if {[llength $best] > 0} {
            break
        }
    }
    if {[llength $best] == 0} {
        stage_fail "no free sites for $name near ([microns $x], [microns $y]) um"
    }
    lassign $best cost fx fy leftover covered
    set orient [[lindex $covered 0 3] getOrient]
    foreach fill $covered {
        lappend removed_fill [[lindex $fill 3] getName]
        odb::dbInst_destroy [lindex $fill 3]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    if {$leftover > 0} {
        lappend added_fill {*}[refill $name [expr {$fx + $width}] $fy $leftover $orient]
    }
    puts [format "%s: placed %s (%s) at (%.2f, %.2f) um over %d fill cells, %.2f um refilled" $stage $name \
        $master_name [microns $fx] [microns $fy] [llength $covered] [microns $leftover]]
    return $inst
}

proc iterm_center {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Start the incremental route before any change
set_routing_capacity
global_route -start_incremental

# Detect a full count: four NAND4 over the nibbles beside their registers, then an OR4 of drive 2,
# which carries the flag to the enable gate
set ones {}
for {set nibble 0} {$nibble < 4} {incr nibble} {
    set sum_x 0
    set sum_y 0
    foreach bit [list [expr {4 * $nibble}] [expr {4 * $nibble + 1}] [expr {4 * $nibble + 2}] [expr {4 * $nibble + 3}]] {
        foreach inst $registers {
            if {[[[$inst findITerm Q] getNet] getName] eq [[dict get $count_nets $bit] getName]} {
                lassign [$inst getLocation] rx ry
                set sum_x [expr {$sum_x + $rx}]
                set sum_y [expr {$sum_y + $ry}]
            }
        }
    }
    set gate [place_beside sg13g2_nand4_1 eco1_ones_gate_$nibble [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
    set net [odb::dbNet_create $block eco1_dropped_ones_$nibble]
    foreach pin {A B C D} offset {0 1 2 3} {
        connect_pin $gate $pin [dict get $count_nets [expr {4 * $nibble + $offset}]]
    }
    connect_pin $gate Y $net
    lappend ones $gate $net
}
set sum_x 0
set sum_y 0
foreach {gate net} $ones {
    lassign [$gate getLocation] gx gy
    set sum_x [expr {$sum_x + $gx}]
    set sum_y [expr {$sum_y + $gy}]
}
set full_gate [place_beside sg13g2_or4_2 eco1_full_gate [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set not_full [odb::dbNet_create $block eco1_dropped_not_full]
foreach pin {A B C D} {gate net} $ones {
    connect_pin $full_gate $pin $net
}
connect_pin $full_gate X $not_full

# Let the count step only while it is not full
# Clear and reset reach the registers by other gates of the cone and still take the count to zero.
lassign [$enable_gate getLocation] ex ey
set step_gate [place_beside sg13g2_and2_1 eco1_step_gate $ex $ey]
set gated [odb::dbNet_create $block eco1_dropped_step_open]
$gated_pin disconnect
$gated_pin connect $gated
connect_pin $step_gate A $gated_net
connect_pin $step_gate B $not_full
connect_pin $step_gate X $gated
global_connect

# Check the new cells' places
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "the ECO cells are not placed legally"
}

# Route the changed nets
set changed [list [$gated_net getName]]
dict for {bit net} $count_nets {
    lappend changed [$net getName]
}
set rerouted [destroy_net_wires $changed]
puts "$stage: took the wires off $rerouted changed nets, [expr {[llength $ones] / 2 + 2}] new nets to route"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
    -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [llength [violating_signal_nets $stage_dir/drc.rpt all]]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "$stage: $violations detailed routing violations, $antennas nets with antenna violations"

# Gate pins over the antenna ratio, as net and instance pairs
proc antenna_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set input [open $report r]
    while {[gets $input line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
            lappend pins [list $net $pin]
        }
    }
    close $input
    return $pins
}

# Put a diode beside each gate that a rerouted neighbour left over the ratio
# The router reroutes some nets next to the new cells, and one such net can come back with a longer
# Metal3 run over its gate. A diode on a fill site beside the gate, and a new route of that net alone,
# mend it without moving a cell.
set diodes 0
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
    set pins [antenna_pins $stage_dir/antenna.rpt]
    if {[llength $pins] == 0} {
        stage_fail "check_antennas counts $antennas nets, but $stage_dir/antenna.rpt names no violated pin"
    }
    global_route -start_incremental
    set nets {}
    foreach entry $pins {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            stage_fail "antenna report names $net_name at $pin_name, which the database lacks"
        }
        lassign [$inst getLocation] px py
        set diode [place_beside sg13g2_antennanp eco1_diode_$diodes $px $py]
        connect_pin $diode A $net
        incr diodes
        lappend nets $net_name
    }
    global_connect
    destroy_net_wires [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_antenna$round.rpt -output_maze $stage_dir/maze_antenna$round.log \
        -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
    set violations [llength [violating_signal_nets $stage_dir/drc_antenna$round.rpt all]]
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "$stage: antenna round $round, $diodes diodes, $violations routing violations, $antennas nets with antenna violations"
    tee -variable placement_log {check_placement -verbose}
    if {[regexp {ERROR|violation} $placement_log]} {
        stage_fail "the diodes are not placed legally"
    }
}
if {$violations > 0 || $antennas > 0} {
    stage_fail "the ECO route left $violations routing violations and $antennas antenna nets"
}

# List the fill that the new cells replaced
set listing [open $stage_dir/fill_changes.txt w]
foreach name [lsort $removed_fill] {
    puts $listing "removed $name"
}
foreach name [lsort $added_fill] {
    puts $listing "added $name"
}
close $listing
puts "$stage: removed [llength $removed_fill] fill cells, added [llength $added_fill]"

# Write the database, DEF and netlist
global_connect
check_supplies
report_utilization $stage
write_stage $stage
write_def $stage_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/$design.v
