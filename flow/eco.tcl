# Timing and electrical ECO on the routed database
#
# ECO_MODE func (the default) repairs slew, capacitance, setup and hold with the functional
# constraints. ECO_MODE shift repairs hold alone with the shift constraints, which the stage is then
# given as PNR_SDC: in shift both clocks come from one tester source, so paths between clk and hclk
# are timed there and nowhere else. ECO_MODE hold repairs hold alone with the constraints that it is
# given, the functional ones after the SRAM pin stage.

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode ni {func shift hold}} {
    stage_fail "ECO_MODE must be func, shift or hold, not $mode"
}
load_stage $input
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set stage_dir $flow_build/$stage
file mkdir $stage_dir

# Time on the extracted parasitics of the routed design
read_corner_parasitics $input
report_stage_timing $stage before

# Record each instance's master, place and nets
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Hold margin of the repair, in both modes
# The flow's extraction gives sign-off's slack to the picosecond on the worst setup and hold endpoints
# (record "Second whole sign-off run", scripts/correlate.tcl). The 0.05 ns margin is left for the nets
# that this stage reroutes around its new cells, which are timed on estimates while it repairs; with
# it, the second functional pass left +0.025 ns of hold at sign-off in releases 1.0 and earlier.
set hold_margin 0.05

# A hold pass with nothing to repair leaves the database as it is
if {$mode in {shift hold}} {
    lassign [corner_slack fast min] hold_fast
    lassign [corner_slack slow min] hold_slow
    puts [format "%s: %s hold before repair %.3f ns fast, %.3f ns slow" $stage $mode $hold_fast $hold_slow]
    if {$hold_fast >= $hold_margin && $hold_slow >= $hold_margin} {
        puts "$stage: no $mode hold endpoint below the margin, nothing to repair"
        report_utilization $stage
        write_stage $stage
        exit 0
    }
}

# Repair in place
# The slew and capacitance margins of 20% cover the nets that the pass reroutes, which it times on
# estimates (record "Third whole sign-off run", section Causes of what is left); the setup margin of
# 0.05 ns is the hold margin's, for the same nets. Unchanged cells are locked, so that only new and
# resized cells move in legalization. The clock buffers above registers that routing made late are
# upsized first, on the extracted arrivals (upsize_late_branches in flow/common.tcl). Release 1.1's
# first runs moved late leaves onto higher tree nets here instead, judged on the extraction of those
# nets before the move, and piled up to seven onto one net (record "Why the release 1.1 clock tree
# spread after routing").
# The shift pass upsizes no clock buffer and repairs only hold: its setup checks are at the 40 ns tester
# period, and the functional pass that follows it checks setup and hold again at 115 MHz. The hold
# pass after the SRAM pin stage repairs only hold, where the pin stage's buffers sped paths up.
remove_fillers
set before [instance_state]
set_routing_capacity
global_route -start_incremental

# Estimate, then read the extraction again
# The placement estimate is made first, so that the nets which the repair creates or changes are
# estimated by the resizer; the extracted files then replace it on every net that they cover. With
# the extracted files alone, new nets had no wire at all: in the eighth sign-off run the second
# functional pass drove a 0.237 pF net with an sg13g2_buf_1 and left -0.385 ns of setup, and on the
# same input a repair_design found the new nets unannotated without the estimate and annotated with it.
# Both come after the incremental global route has started: made before it, repair_timing -hold of the
# shift pass stopped with EST-0104 (run eco_upsize_preview).
estimate_parasitics -placement
read_corner_parasitics $input
if {$mode eq "func"} {
    upsize_late_branches 0.3 0.35 60
    # The resized buffers leave the estimator's state inconsistent with the extraction, and
    # repair_design then stopped with EST-0104 (run eco_upsize_preview); estimating again and reading
    # the extraction again restores it, and the extraction still covers every wire.
    estimate_parasitics -placement
    read_corner_parasitics $input
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
set after [instance_state]
set locked {}
dict for {name entry} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 0] eq [lrange $entry 0 0]} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
legalize_around $locked

# Take the wires off every net whose pins changed
set after [instance_state]
set touched {}
dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set touched $net 1
            }
        }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
set rerouted [destroy_net_wires [dict keys $touched]]
puts [format "%s: %d instances changed or added, %d nets to reroute" $stage \
    [expr {[dict size $after] - [llength $locked]}] $rerouted]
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
