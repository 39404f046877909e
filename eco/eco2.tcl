# ECO 2: fabric reset handshake

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage eco1
set block [ord::get_db_block]
set stage handshake_eco
set stage_dir $flow_build/$stage
file mkdir $stage_dir

# Find one instance by name
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stage_fail "the database has no $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        stage_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Check that a net can take more loads under the fanout limit of 8
proc check_room {net added} {
    if {[fanout $net] + $added > 8} {
        stage_fail "[$net getName] drives [fanout $net] pins and cannot take $added more"
    }
}

# Find the handshake registers
set alive_reg [find_inst {u_ahb/fabric_alive$_DFF_PN0_}]
set alive_sync_reg [find_inst {u_ahb/u_sync_fabric_alive/q$_DFF_PN0_}]
set ack_sync_reg [find_inst {u_ahb/u_sync_ack/q$_DFF_PN0_}]
set request_reg [find_inst {u_ahb/request$_DFFE_PN0P_}]
set fabric_alive [pin_net $alive_reg Q]
set alive_sync [pin_net $alive_sync_reg Q]
set ack_sync [pin_net $ack_sync_reg Q]
set request [pin_net $request_reg Q]
set core_regs {}
foreach name {{u_ahb/core_state\[0\]$_DFFE_PN0P_} {u_ahb/core_state\[1\]$_DFFE_PN0P_}
        {u_ahb/core_state\[2\]$_DFFE_PN0P_} {u_ahb/ack$_DFFE_PN0P_}} {
    lappend core_regs [find_inst $name]
}
puts "$stage: found fabric_alive, its synchronized copy, the acknowledge, the request and the core handshake registers"

# Find the channel-idle gate
# Synthesis forms ~request & ~ack_sync in one NOR2, whose output feeds every use of the idle channel.
set idle_gates {}
foreach iterm [$ack_sync getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $request} {
            lappend idle_gates [list $inst $iterm]
        }
    }
}
if {[llength $idle_gates] != 1} {
    stage_fail "expected one NOR2 of request and ack_sync, found [llength $idle_gates]"
}
lassign [lindex $idle_gates 0] idle_gate idle_ack_pin
puts "$stage: the channel is idle when [$idle_gate getName] ([[$idle_gate getMaster] getName]) is high"

proc clock_root {inst} {
    return [clock_source [pin_net $inst CLK]]
}

# Find the register pin net nearest a point that can take more loads
# Only registers clocked from root count, and a net qualifies when it drives at most room pins.
proc nearest_net {x y root pin room} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst] || [clock_root $inst] ne $root} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [fanout $net] > $room} {
            continue
        }
        lassign [$inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $net $inst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail "no $pin net of a register on $root near ([microns $x], [microns $y]) um can take more loads"
    }
    lassign $best net inst
    puts [format "%s: %s takes %s (%d loads) from %s, %.1f um away" $::stage $pin [$net getName] [fanout $net] \
        [$inst getName] [microns $best_distance]]
    return $best
}

# Choose the clock leaf of the echo flops
# The leaf is the hclk leaf with room for two more registers nearest the core's copy, and the flops go
# beside its register nearest that copy, so the tree keeps its buffers and the clock wire stays short.
set hclk_root [clock_root $ack_sync_reg]
lassign [$alive_sync_reg getLocation] sync_x sync_y
lassign [nearest_net $sync_x $sync_y $hclk_root CLK 6] clock_leaf anchor
lassign [$anchor getLocation] anchor_x anchor_y

# Choose the scan chain position
# The echo flops go into a chain just ahead of the hclk register nearest them whose scan input comes
# from another hclk register, so the chain stays in one clock across them.
set chain_next ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![is_register $inst] || [clock_root $inst] ne $hclk_root} {
        continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [$scan_net getFirstOutput] eq "NULL"} {
        continue
    }
    set previous [[$scan_net getFirstOutput] getInst]
    if {![is_register $previous] || [clock_root $previous] ne $hclk_root} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$chain_next eq "" || $distance < $best_distance} {
        set chain_next $inst
        set best_distance $distance
    }
}
if {$chain_next eq ""} {
    stage_fail "no hclk register takes its scan input from another hclk register"
}
set chain_in [pin_net $chain_next SCD]
puts [format "%s: the echo flops go ahead of %s in its chain, %.1f um away" $stage [$chain_next getName] \
    [microns $best_distance]]

# Check the fanout of the nets that gain loads
check_room $alive_sync 5
check_room $fabric_alive 2

# Start the incremental route before any change
set_routing_capacity
global_route -start_incremental

# Add the echo synchronizer beside the anchor, in the chain ahead of chain_next
set echo_first [place_beside sg13g2_sdfrbpq_1 {u_ahb/u_sync_fabric_echo/stage1$_DFF_PN0_} $anchor_x $anchor_y \
    eco2_echo_first]
lassign [$echo_first getLocation] first_x first_y
set echo_second [place_beside sg13g2_sdfrbpq_1 {u_ahb/u_sync_fabric_echo/q$_DFF_PN0_} $first_x $first_y \
    eco2_echo_second]
set echo_stage [odb::dbNet_create $block u_ahb/u_sync_fabric_echo/stage1]
set fabric_echo [odb::dbNet_create $block u_ahb/fabric_echo]

# Give the echo flops a tie cell and a scan enable buffer of their own
# Every scan enable leaf and tie net near them already drives eight pins, so the buffer takes the
# nearest scan enable tree net that has room.
set tree_net ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![string match scan_en_tree_* [$inst getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {[fanout $net] > 7} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$tree_net eq "" || $distance < $best_distance} {
        set tree_net $net
        set best_distance $distance
    }
}
if {$tree_net eq ""} {
    stage_fail "no scan enable tree net has room for a buffer"
}
puts [format "%s: the echo scan enable buffer takes %s (%d loads), driven %.1f um away" $stage \
    [$tree_net getName] [fanout $tree_net] [microns $best_distance]]
set echo_tie [place_beside sg13g2_tiehi eco2_echo_tie $anchor_x $anchor_y]
set echo_scan_buffer [place_beside sg13g2_buf_1 eco2_echo_scan_enable $anchor_x $anchor_y]
set tie_high [odb::dbNet_create $block eco2_echo_tie_net]
set scan_enable [odb::dbNet_create $block eco2_echo_scan_enable_net]
connect_pin $echo_tie L_HI $tie_high
connect_pin $echo_scan_buffer A $tree_net
connect_pin $echo_scan_buffer X $scan_enable
foreach inst [list $echo_first $echo_second] {
    connect_pin $inst CLK $clock_leaf
    connect_pin $inst RESET_B $tie_high
    connect_pin $inst SCE $scan_enable
}
connect_pin $echo_first D $alive_sync
connect_pin $echo_first SCD $chain_in
connect_pin $echo_first Q $echo_stage
connect_pin $echo_second D $echo_stage
connect_pin $echo_second SCD $echo_stage
connect_pin $echo_second Q $fabric_echo
[$chain_next findITerm SCD] disconnect
connect_pin $chain_next SCD $fabric_echo

# Hold fabric_alive low until the echo reads low
lassign [$alive_reg getLocation] alive_x alive_y
set alive_gate [place_beside sg13g2_nand2b_1 eco2_alive_gate $alive_x $alive_y]
set alive_tie [pin_net $alive_reg D]
set alive_next [odb::dbNet_create $block eco2_alive_next]
connect_pin $alive_gate A_N $fabric_alive
connect_pin $alive_gate B $fabric_echo
connect_pin $alive_gate Y $alive_next
[$alive_reg findITerm D] disconnect
connect_pin $alive_reg D $alive_next

# Count the channel busy until the echo reads high again
# A NAND3B on the NOR2's acknowledge input reads high while the acknowledge is up or the handshake is
# not realigned.
lassign [$idle_gate getLocation] idle_x idle_y
set idle_input_gate [place_beside sg13g2_nand3b_1 eco2_idle_gate $idle_x $idle_y]
set ack_unaligned [odb::dbNet_create $block eco2_ack_or_unaligned]
connect_pin $idle_input_gate A_N $ack_sync
connect_pin $idle_input_gate B $fabric_alive
connect_pin $idle_input_gate C $fabric_echo
connect_pin $idle_input_gate Y $ack_unaligned
$idle_ack_pin disconnect
$idle_ack_pin connect $ack_unaligned

# Send the core handshake to idle while the core sees a fabric reset
# core_state is idle at zero, so each next state and the acknowledge are ANDed with the synchronized
# fabric-alive level at the register's D pin.
set old_inputs {}
set index 0
foreach inst $core_regs {
    lassign [$inst getLocation] reg_x reg_y
    set gate [place_beside sg13g2_and2_1 eco2_core_gate_$index $reg_x $reg_y]
    set old_input [pin_net $inst D]
    set gated [odb::dbNet_create $block eco2_core_next_$index]
    connect_pin $gate A $old_input
    connect_pin $gate B $alive_sync
    connect_pin $gate X $gated
    [$inst findITerm D] disconnect
    connect_pin $inst D $gated
    lappend old_inputs [$old_input getName]
    incr index
}
global_connect

# Check the new cells' places
tee -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
    stage_fail "the ECO cells are not placed legally"
}

# Route the changed nets
set changed [list [$ack_sync getName] [$alive_sync getName] [$fabric_alive getName] [$alive_tie getName] \
    [$chain_in getName] [$clock_leaf getName] [$tree_net getName] {*}$old_inputs]
set rerouted [destroy_net_wires [lsort -unique $changed]]
puts "$stage: took the wires off $rerouted changed nets, [expr {8 + [llength $core_regs]}] new nets to route"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
    -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [llength [violating_signal_nets $stage_dir/drc.rpt all]]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "$stage: $violations detailed routing violations, $antennas nets with antenna violations"

# Put a diode beside each gate that a rerouted neighbour left over the ratio
lassign [add_antenna_diodes $violations $antennas] violations antennas
if {$violations > 0 || $antennas > 0} {
    stage_fail "the ECO route left $violations routing violations and $antennas antenna nets"
}

write_eco_stage
