# ECO stage procedures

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

# Place a cell on free sites nearest a point
# The fill that refills the rest of a covered run is named after fill_name, by default the cell's name.
proc place_beside {master_name name x y {fill_name ""}} {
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
        lappend added_fill {*}[refill [expr {$fill_name eq "" ? $name : $fill_name}] [expr {$fx + $width}] $fy \
            $leftover $orient]
    }
    puts [format "%s: placed %s (%s) at (%.2f, %.2f) um over %d fill cells, %.2f um refilled" $stage $name \
        $master_name [microns $fx] [microns $fy] [llength $covered] [microns $leftover]]
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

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
# Returns the routing violations and antenna nets that are left.
proc add_antenna_diodes {violations antennas} {
    global stage stage_dir
    set block [ord::get_db_block]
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
            set diode [place_beside sg13g2_antennanp ${stage}_diode_$diodes $px $py]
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
    return [list $violations $antennas]
}

# List the fill that the new cells replaced, then write the database, DEF and netlist
proc write_eco_stage {} {
    global stage stage_dir design removed_fill added_fill
    set listing [open $stage_dir/fill_changes.txt w]
    foreach name [lsort $removed_fill] {
        puts $listing "removed $name"
    }
    foreach name [lsort $added_fill] {
        puts $listing "added $name"
    }
    close $listing
    puts "$stage: removed [llength $removed_fill] fill cells, added [llength $added_fill]"

    global_connect
    check_supplies
    report_utilization $stage
    write_stage $stage
    write_def $stage_dir/$design.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/$design.v
}
