# SRAM pin ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
load_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $flow_build/$stage
file mkdir $stage_dir
# Estimate first, so that the nets of the new buffers are estimated (see flow/eco.tcl)
estimate_parasitics -placement
read_corner_parasitics $input
report_stage_timing $stage before

# Find the block buffer SRAM pins near their limits
# The block buffer channels open east only, so a net into a pin there is routed out through the
# mouth and back, up to five times its placement estimate, and repair on estimates judges it short.
# A pin is taken at two thirds of its slow-corner limit (0.595 ns, 64 fF), which leaves room for the
# typical and fast limits (80% and 64% of it) and for the reroute.
set slew_threshold 0.40
set load_threshold 0.045e-12
set slow_scene [sta::cmd_scene]
set input_nets [dict create]
set output_pins {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match u_block_buffer/* [$macro getName]]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set pin [get_pins [$macro getName]/$pin_name]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^A_(ADDR|DIN)\[|^A_(MEN|WEN|REN)$} $pin_name]} {
            if {[get_property $pin slew_max] > $slew_threshold} {
                dict set input_nets [$net getName] 1
            }
        } elseif {[$iterm getIoType] eq "OUTPUT" && [string match {A_DOUT\[*} $pin_name]} {
            if {[[get_nets -of_objects $pin] capacitance $slow_scene max] > $load_threshold} {
                lappend output_pins $iterm
            }
        }
    }
}
puts "$stage: [dict size $input_nets] SRAM input nets and [llength $output_pins] data outputs over two thirds of their limits"

# Find the other nets over their limits
# Their drivers sit far from their loads, and the repair passes judged them on estimates.
tee -variable electrical_log {report_check_types -max_slew -max_capacitance -violators}
set driver_nets [dict create]
foreach line [split $electrical_log "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set split [string last / $pin_name]
    set instance [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
    set pin [get_pins -quiet $instance/[string range $pin_name [expr {$split + 1}] end]]
    if {$pin eq ""} {
        stage_fail "the electrical report names $pin_name, which is not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $input_nets [$net getName]]} {
        continue
    }
    set sram_output 0
    foreach iterm $output_pins {
        if {[$iterm getNet] eq $net} {
            set sram_output 1
        }
    }
    if {!$sram_output} {
        dict set driver_nets [$net getName] 1
    }
}
puts "$stage: [dict size $driver_nets] other nets over their slew or capacitance limits"

# Find the channel of each macro
# Each pair faces one channel, the upper macro with its pins south and the lower one north.
set channels {}
foreach {upper_pattern lower_pattern} {*u_bb_e0* *u_bb_e1* *u_bb_o0* *u_bb_o1*} {
    set upper [find_macro $upper_pattern]
    set lower [find_macro $lower_pattern]
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]
    dict set channels [$upper getName] [list $y0 $y1 -1]
    dict set channels [$lower getName] [list $y0 $y1 1]
}

# Add a buffer at a point
proc add_buffer {name x y {cell sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Buffer the pins inside their channels
# Each input net gets one buffer per channel beside its pins there, and each data output one beside
# the pin, so that the long route ends on a standard cell input.
remove_fillers
set_routing_capacity
global_route -start_incremental
set count 0
set touched [dict create]
set output_offset [expr {12.0 * $dbu}]
foreach iterm $output_pins {
    set macro [$iterm getInst]
    lassign [dict get $channels [$macro getName]] y0 y1 side
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [$iterm getNet]
    set buffer [add_buffer sram_pin_buffer_$count $pin_x [expr {$pin_y + $side * $output_offset}]]
    set pin_net [odb::dbNet_create $block sram_pin_net_$count]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    dict set touched [$net getName] 1
    incr count
}
dict for {net_name found} $input_nets {
    set net [$block findNet $net_name]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set macro [$iterm getInst]
        if {[dict exists $channels [$macro getName]] && [$iterm getIoType] eq "INPUT"} {
            dict lappend groups [lrange [dict get $channels [$macro getName]] 0 1] $iterm
        }
    }
    dict for {channel iterms} $groups {
        lassign $channel y0 y1
        set sum_x 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
        }
        set buffer [add_buffer sram_pin_buffer_$count [expr {$sum_x / [llength $iterms]}] [expr {($y0 + $y1) / 2}]]
        set pin_net [odb::dbNet_create $block sram_pin_net_$count]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $pin_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        incr count
    }
    dict set touched $net_name 1
}
puts "$stage: $count buffers added in the channels"

# Buffer the drivers of the other nets
# A strong buffer beside the driver takes the whole net, and the driver sees only its input.
dict for {net_name found} $driver_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        stage_fail "$net_name has no driver"
    }
    lassign [$driver getAvgXY] found pin_x pin_y
    set buffer [add_buffer sram_pin_buffer_$count $pin_x $pin_y sg13g2_buf_8]
    set pin_net [odb::dbNet_create $block sram_pin_net_$count]
    $driver disconnect
    $driver connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    dict set touched $net_name 1
    incr count
}
puts "$stage: $count buffers added"
if {$count == 0} {
    stage_fail "no SRAM pin was found near its limit"
}

# Legalize the new buffers only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_pin_buffer_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize_around $locked

# Take the wires off the changed nets
set rerouted [destroy_net_wires [dict keys $touched]]
puts "$stage: [dict size $touched] nets touched, $rerouted of them rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt

# Fill, route the changed nets and repair the antennas that rerouting left
lassign [route_detail_and_antennas $stage] violations antennas
report_utilization $stage

write_stage $stage
if {$antennas > 0} {
    stage_fail "the $stage pass left $violations routing violations and $antennas antenna nets"
}
if {$violations > 0} {
    puts "$stage: $violations routing violations left to flow/route_retry.tcl"
}
