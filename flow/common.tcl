# Physical stage setup

set design zabrze_scd
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow_build $::env(PNR_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Capacitance scale of each corner
# Sign-off extracts once with the kit's rules and scales capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. Extraction and wire estimates in the flow are scaled the same way, so the
# flow's slack is the one that sign-off will see.
set corner_cap_scale {slow 1.12 fast 0.88}

set_thread_count $::env(PNR_THREADS)

# Report a failed check and stop
proc stage_fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_physical_libraries {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# Slow and fast corners, each with both SRAM views
proc read_timing_libraries {} {
    global platform_dir sram_dir sram_masters
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# A constraint that matches nothing only warns in the timer, so any warning while reading fails the stage.
proc read_constraints {} {
    global platform_dir
    tee -variable sdc_log [list read_sdc $::env(PNR_SDC)]
    if {[regexp {WARNING|ERROR} $sdc_log]} {
        stage_fail "the SDC did not read cleanly"
    }
    set_estimate_rc
}

# Wire estimates at each corner
# The kit's estimates stand for the nominal extraction, so their capacitance is scaled as sign-off
# scales the extracted files.
proc set_estimate_rc {} {
    global platform_dir corner_cap_scale
    set rc [open $platform_dir/setRC.tcl r]
    set lines [split [read $rc] "\n"]
    close $rc
    dict for {corner scale} $corner_cap_scale {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
                continue
            }
            set command [lindex $line 0]
            set args [lrange $line 1 end]
            set index [lsearch -exact $args -capacitance]
            if {$index >= 0} {
                lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
            }
            $command {*}$args -corner $corner
        }
    }
}

proc load_stage {stage} {
    global design flow_build
    read_timing_libraries
    read_db $flow_build/$stage/$design.odb
    read_constraints
}

proc write_stage {stage} {
    global design flow_build
    file mkdir $flow_build/$stage
    write_db $flow_build/$stage/$design.odb
    puts "$stage: wrote $flow_build/$stage/$design.odb"
}

# Check that every supply shape and instance reaches the grid
proc check_supplies {} {
    foreach net {VDD VSS} {
        tee -variable grid_log [list check_power_grid -net $net]
        if {[regexp {WARNING|ERROR} $grid_log]} {
            stage_fail "$net has unconnected shapes or instances"
        }
    }
}

# Routing layers and global routing capacity
# Metal1 carries the rails and most cell pins, so little of it is left to the global router.
# TopMetal2 belongs to the chip grid.
proc set_routing_capacity {} {
    global sram_masters
    set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
    set_global_routing_layer_adjustment Metal1 0.8
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    set_macro_extension 2

    # Keep via stacks off the SRAMs
    # Their obstructions leave Metal4 slivers beside the supply pins that the global router counts as
    # tracks. A net sent across a macro on TopMetal1 also gets its via stack in the gcell over the
    # macro edge, where the detailed router can only short it to the Metal4 supply pins. Metal4 is
    # therefore closed over each macro and one gcell (7.2 um) around it, so that every stack lands
    # clear of the macro. Metal2 is closed over the macro except in a strip of 8 um along the pin
    # edge, where the pins are reached.
    set gcell 7.2
    set pin_edge 8.0
    set die [[ord::get_db_block] getDieArea]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        set around [list [expr {max($x0 - $gcell, 0.0)}] [expr {max($y0 - $gcell, 0.0)}] \
            [expr {min($x1 + $gcell, $die_x1)}] [expr {min($y1 + $gcell, $die_y1)}]]
        set_global_routing_region_adjustment $around -layer Metal4 -adjustment 1.0
        if {[$inst getOrient] eq "MX"} {
            set y1 [expr {$y1 - $pin_edge}]
        } else {
            set y0 [expr {$y0 + $pin_edge}]
        }
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal2 -adjustment 1.0
    }
}

# Close Metal5 over each SRAM to the global router, where the macro grid's straps run
# Used by flow/route_retry.tcl only. A region adjustment takes effect in a session whose global
# routing has not yet been set up: in the session of an ECO pass it changed no guide.
proc close_metal5_over_srams {} {
    global sram_masters
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] -layer Metal5 -adjustment 1.0
    }
}

# Macros by master and instance pattern
proc find_macro {pattern} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $sram_masters $master] >= 0 && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_fail "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Ports sorted by bus index
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_name $port]
        }
        set matched [lsort -dictionary $matched]
        if {$matched eq ""} {
            stage_fail "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Split {object x y} items into groups of at most size by location
# A group splits along the longer side of its box at a multiple of size items, so that every group
# but one is full.
proc group_by_location {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {(($groups + 1) / 2) * $size}]
    return [concat [group_by_location [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [group_by_location [lrange $sorted $first end] $size]]
}

# Key of the gap between macros that a point lies in: the macros directly below and above it
proc macro_gap_key {x y boxes} {
    set below -1
    set above -1
    set below_y ""
    set above_y ""
    set index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
            if {$y1 <= $y && ($below_y eq "" || $y1 > $below_y)} {
                set below $index
                set below_y $y1
            }
            if {$y0 >= $y && ($above_y eq "" || $y0 < $above_y)} {
                set above $index
                set above_y $y0
            }
        }
        incr index
    }
    return "$below/$above"
}

# Group {object x y} items by location, never across a macro
# The block buffer macros are 785 um wide and stacked with 120 um channels, so a group that takes
# items from both sides of one makes a net that crosses it, and its via stacks land at the macro's
# edges, where detailed routing shorts them to the macro's Metal4 supply pins (record "Detailed
# routing at the SRAM edges"). Items are first sorted by the macros directly below and above them.
proc group_in_macro_gaps {items size} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set gaps {}
    foreach item $items {
        dict lappend gaps [macro_gap_key [lindex $item 1] [lindex $item 2] $boxes] $item
    }
    set groups {}
    dict for {key members} $gaps {
        lappend groups {*}[group_by_location $members $size]
    }
    return $groups
}

proc microns {dbu_value} {
    return [ord::dbu_to_microns $dbu_value]
}

# Area of the core polygon in um2
proc core_area {} {
    set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
    set count [$points size]
    set twice 0.0
    for {set i 0} {$i < $count} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % $count}]]
        set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    return [expr {abs($twice) / 2.0 / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# Cells and macros over the core L
proc report_utilization {stage} {
    global flow_build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]
    puts [format "%s: %d cells, cell area %.0f um2, macro area %.0f um2, utilization over the L %.1f%%" \
        $stage $cells $cell_area $macro_area $utilization]
    set metrics [open $flow_build/$stage/utilization.txt w]
    puts $metrics [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.2f" \
        $cells $cell_area $macro_area $utilization]
    close $metrics
}

# Worst slack and total negative slack at one corner
proc corner_slack {corner delay {endpoints {}}} {
    set options [list -path_delay $delay -scenes $corner -endpoint_path_count 1 -group_path_count 1000000]
    if {$endpoints ne ""} {
        lappend options -to $endpoints
    }
    set worst ""
    set total 0.0
    foreach path [find_timing_paths {*}$options -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Setup at slow, hold at both corners, and the profile loop at both
proc report_stage_timing {stage {step ""}} {
    global flow_build
    set label [string trim "$stage $step"]
    set prefix [expr {$step eq "" ? "" : "${step}_"}]
    set stage_dir $flow_build/$stage
    file mkdir $stage_dir
    lassign [corner_slack slow max] setup_wns setup_tns
    lassign [corner_slack fast min] hold_wns hold_tns
    lassign [corner_slack slow min] hold_slow_wns hold_slow_tns
    set loop [get_pins -hierarchical -quiet {*u_profile*sum_*_q*/D}]
    if {[llength $loop] == 0} {
        stage_fail "no running-sum registers found in u_profile"
    }
    lassign [corner_slack slow max $loop] loop_slow
    lassign [corner_slack fast max $loop] loop_fast
    set lines [list \
        [format "setup_wns_slow_ns %.3f" $setup_wns] \
        [format "setup_tns_slow_ns %.3f" $setup_tns] \
        [format "hold_wns_fast_ns %.3f" $hold_wns] \
        [format "hold_tns_fast_ns %.3f" $hold_tns] \
        [format "hold_wns_slow_ns %.3f" $hold_slow_wns] \
        [format "hold_tns_slow_ns %.3f" $hold_slow_tns] \
        [format "profile_loop_slow_ns %.3f" $loop_slow] \
        [format "profile_loop_fast_ns %.3f" $loop_fast] \
        [format "profile_loop_endpoints %d" [llength $loop]]]
    set metrics [open $stage_dir/${prefix}timing.txt w]
    puts $metrics [join $lines "\n"]
    close $metrics
    foreach line $lines {
        puts "$label: $line"
    }
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
        > $stage_dir/${prefix}setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
        > $stage_dir/${prefix}hold_fast.rpt
    report_checks -path_delay max -scenes slow -to $loop -digits 3 > $stage_dir/${prefix}profile_loop_slow.rpt
    report_checks -path_delay max -scenes fast -to $loop -digits 3 > $stage_dir/${prefix}profile_loop_fast.rpt
}

# Layout picture from the stage's DEF
proc draw_picture {stage {overlay ""}} {
    global flow_dir flow_build design platform_dir sram_dir sram_masters
    set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
        lappend lefs $sram_dir/lef/$master.lef
    }
    set command [list klayout -zz -r $flow_dir/picture.py -rd def=$flow_build/$stage/$design.def \
        -rd out=$flow_build/$stage/$design.png -rd lefs=[join $lefs " "]]
    if {$overlay ne ""} {
        lappend command -rd overlay=$overlay
    }
    if {[catch {exec {*}$command 2>@1} output]} {
        stage_fail "klayout could not draw the picture: $output"
    }
    puts "$stage: wrote $flow_build/$stage/$design.png"
}

# Loads of a clock net, without the dummy loads that balance the tree
proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Whether a clock net can take one more load under the fanout limit of 8, dummy loads included
proc clock_net_has_room {net} {
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    return [expr {$fanout < 8}]
}

proc is_clock_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc iterm_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The clock gate or port at the head of the buffered stretch that feeds a net
proc clock_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Move registers that the tree builder left on a branch net to the nearest leaf net
# A register on a branch net sits at the end of a wire up to several hundred um long, where its clock
# slew reached 400 ps.
proc attach_stray_sinks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set branch 0
        set sinks {}
        foreach iterm [clock_net_loads $net] {
            if {[is_clock_buffer [$iterm getInst]]} {
                incr branch
            } elseif {[is_register [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
        if {$branch == 0} {
            continue
        }
        set source [clock_source $net]
        foreach sink $sinks {
            set best ""
            set best_distance ""
            foreach leaf $leaves {
                set output [[$leaf findITerm X] getNet]
                if {![clock_net_has_room $output] || [clock_source $output] ne $source} {
                    continue
                }
                set distance [iterm_distance [$leaf findITerm X] $sink]
                if {$best eq "" || $distance < $best_distance} {
                    set best $output
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                stage_fail "no leaf net with room for [[$sink getInst] getName]"
            }
            $sink disconnect
            $sink connect $best
            incr moved
            puts [format "clock: %s moved from %s to %s, %.0f um away" [[$sink getInst] getName] [$net getName] \
                [$best getName] $best_distance]
        }
    }
    puts "clock: $moved registers moved off branch nets"
}

# Clock arrival at the slow corner of every register of one clock
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

# Feed late leaf buffers from an earlier net of the tree
# The tree builder balances its own wire estimate. The leaves strung along the block buffer channels
# come out up to 0.8 ns after the mean once routed, which breaks the port-register skew limit. Each
# leaf whose registers arrive more than the threshold after the mean is moved to the nearby net of a
# higher tree level that takes it closest to the mean. Each net takes one moved leaf at most: in the
# eighth sign-off run the first ECO pass moved up to seven leaves onto one level-3 or level-4 net,
# whose buffers then took up to 0.25 ns longer, and the leaves left behind them arrived 0.43 ns later
# than before (u_steer, record "Eighth sign-off run", section Clock arrivals before and after routing).
proc trim_late_leaves {threshold reach} {
    set block [ord::get_db_block]
    set arrivals [register_arrivals clk]
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set nets {}
    foreach inst [$block getInsts] {
        if {[is_clock_buffer $inst]} {
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL"} {
                lappend nets [list $net [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
            }
        }
    }
    set moved 0
    set taken {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set latest ""
        foreach iterm [clock_net_loads [[$inst findITerm X] getNet]] {
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $arrivals $name]} {
                set arrival [dict get $arrivals $name]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
        if {$latest eq "" || $latest - $mean <= $threshold} {
            continue
        }
        set input [$inst findITerm A]
        set source [clock_source [$input getNet]]
        if {![regexp {^clknet_(\d+)_} [[$input getNet] getName] -> level]} {
            continue
        }
        set input_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set best ""
        set best_error [expr {$latest - $mean}]
        foreach entry $nets {
            lassign $entry net arrival
            if {![regexp {^clknet_(\d+)_} [$net getName] -> net_level] || $net_level >= $level
                || [dict exists $taken [$net getName]]
                || ![clock_net_has_room $net] || [clock_source $net] ne $source} {
                continue
            }
            set distance ""
            foreach iterm [$net getITerms] {
                set d [iterm_distance $iterm $input]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                }
            }
            if {$distance > $reach} {
                continue
            }
            set error [expr {abs($latest - ($input_arrival - $arrival) - $mean)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} {
            continue
        }
        set from [[$input getNet] getName]
        $input disconnect
        $input connect $best
        dict set taken [$best getName] 1
        incr moved
        puts [format "clock: %s moved from %s to %s, registers %.3f ns after the mean" [$inst getName] $from \
            [$best getName] [expr {$latest - $mean}]]
    }
    puts [format "clock: %d late leaves moved, mean register arrival %.3f ns" $moved $mean]
    return $moved
}

# Registers below a clock buffer, through the buffers of its subtree
proc clock_subtree_registers {inst} {
    set registers {}
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set buffer [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_clock_buffer $load]} {
                lappend stack $load
            } elseif {[is_register $load]} {
                lappend registers [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $registers
}

# Upsize the clock buffers above late registers, on the extracted parasitics
# Tree nets that join buffers on either side of an SRAM row are routed around the macros' east ends
# or over them, and the placement estimate that the tree builder balances does not see it: in the
# eleventh sign-off run's route stage 327 u_steer registers came more than 0.5 ns after the mean,
# behind branch buffers that took 0.21 to 0.28 ns once extracted against 0.13 ns estimated. Each
# round takes the clock buffer that the most registers more than the threshold after the mean sit
# below, weighted by its extracted stage delay, and makes it an sg13g2_buf_16; the resize is undone
# when it takes the earliest register below the buffer to more than the floor before the mean.
# Resizing keeps every wire, so the extraction stays valid for the next round. On that run's routed
# database 60 rounds took the latest register from 0.65 to 0.37 ns after the mean and left none of
# the 5,180 more than 0.5 ns from it (record "Why the release 1.1 clock tree spread after routing",
# run upsize_eleventh_route). That version checked the floor before the resize only: after the first
# ECO pass eight u_plane registers, which the clock tree stage's trim had hung 0.33 ns before the
# mean, were 0.55 ns before it (run eco_upsize_preview). With the resize checked after it and a floor
# of 0.35 ns, 60 rounds on the routed database left every register between 0.33 ns before and 0.37 ns
# after the mean (run upsize_floor_trial).
proc upsize_late_branches {threshold floor rounds} {
    set block [ord::get_db_block]
    set big [[ord::get_db] findMaster sg13g2_buf_16]
    set upsized 0
    set rejected {}
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [register_arrivals clk]
        set sum 0.0
        dict for {name arrival} $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        set mean [expr {$sum / [dict size $arrivals]}]
        set late {}
        dict for {name arrival} $arrivals {
            if {$arrival - $mean <= $threshold} {
                continue
            }
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
                    break
                }
                set buffer [$driver getInst]
                dict incr late [$buffer getName]
                set net [[$buffer findITerm A] getNet]
            }
        }
        # Try the buffers by score; a resize that takes a register below the buffer to more than
        # the floor before the mean is undone, and the buffer is not tried again
        set scored {}
        dict for {name count} $late {
            set buffer [$block findInst $name]
            if {[[$buffer getMaster] getName] eq "sg13g2_buf_16" || [dict exists $rejected $name]} {
                continue
            }
            set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] \
                - [get_property [get_pins $name/A] arrival_max_rise]}]
            lappend scored [list $name [expr {$delay * $count}]]
        }
        set best ""
        foreach entry [lsort -real -decreasing -index 1 $scored] {
            set name [lindex $entry 0]
            set buffer [$block findInst $name]
            set earliest ""
            foreach register [clock_subtree_registers $buffer] {
                if {[dict exists $arrivals $register]
                    && ($earliest eq "" || [dict get $arrivals $register] < [dict get $arrivals $earliest])} {
                    set earliest $register
                }
            }
            set from [$buffer getMaster]
            $buffer swapMaster $big
            if {$earliest ne "" && [get_property [get_pins $earliest] arrival_max_rise] < $mean - $floor} {
                $buffer swapMaster $from
                dict set rejected $name 1
                continue
            }
            set best $buffer
            break
        }
        if {$best eq ""} {
            break
        }
        set from [$from getName]
        incr upsized
        puts [format "clock: %s from %s to sg13g2_buf_16, %d registers below more than %.2f ns after the mean %.3f ns" \
            [$best getName] $from [dict get $late [$best getName]] $threshold $mean]
    }
    puts "clock: $upsized clock buffers upsized"
    return $upsized
}

# Per-corner parasitics of a routed stage
proc read_corner_parasitics {stage} {
    global flow_build design corner_cap_scale
    dict for {corner scale} $corner_cap_scale {
        set spef $flow_build/$stage/${design}_$corner.spef
        if {![file exists $spef]} {
            stage_fail "$spef is missing, extract the $stage stage first"
        }
        read_spef -corner $corner $spef
    }
}

# Legalize with the given cells locked, so that only new and resized cells move, then unlock them
proc legalize_around {locked} {
    detailed_placement -max_displacement {200 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    tee -variable placement_log {check_placement -verbose}
    if {[regexp {ERROR|violation} $placement_log]} {
        stage_fail "detailed placement left illegal cells"
    }
}

# Take the wires off the named nets, so that the incremental global route routes them again
proc destroy_net_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Signal nets named in a detailed routing report, or every violation with 'all'
proc violating_signal_nets {report {what nets}} {
    set nets {}
    set violations {}
    if {![file exists $report]} {
        return {}
    }
    set drc [open $report r]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            lappend violations $line
        } elseif {[regexp {srcs:(.*)} $line -> sources]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
                if {$name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $drc
    return [expr {$what eq "all" ? $violations : [dict keys $nets]}]
}

# Fill the rows, route in detail and repair the antennas that routing left
# The rows are full of fill, so it is taken out while the diodes go in. Plain fill only, because the
# kit's decap cells break M1.b next to some cells. Returns the detailed routing violations and the
# nets with antenna violations that are left.
proc route_detail_and_antennas {stage} {
    global flow_build
    set stage_dir $flow_build/$stage
    set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill
    global_connect
    check_supplies
    set detail_args [list -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
        -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1]
    detailed_route {*}$detail_args

    set antenna_rounds 0
    while {[check_antennas -report_file $stage_dir/antenna.rpt] > 0 && $antenna_rounds < 3} {
        incr antenna_rounds
        puts "$stage: antenna round $antenna_rounds"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        filler_placement $fill
        global_connect
        detailed_route {*}$detail_args
    }

    set violations [llength [violating_signal_nets $stage_dir/drc.rpt all]]
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "$stage: $violations detailed routing violations, $antennas nets with antenna violations"
    return [list $violations $antennas]
}
