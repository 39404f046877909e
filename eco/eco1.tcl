# ECO 1: saturating DROPPED count

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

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

# Put a diode beside each gate that a rerouted neighbour left over the ratio
lassign [add_antenna_diodes $violations $antennas] violations antennas
if {$violations > 0 || $antennas > 0} {
    stage_fail "the ECO route left $violations routing violations and $antennas antenna nets"
}

write_eco_stage
