# Profile loop report

# Register fanout through logic to the data pins of other registers
proc ::register_fanout {start} {
    set found {}
    set visited [dict create]
    set pending [list $start]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                set master [$load getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$sink getMTerm] getName] eq "D"} {
                        dict set found [$load getName] 1
                    }
                    continue
                }
                if {[dict exists $visited [$load getName]]} continue
                dict set visited [$load getName] 1
                lappend pending $load
            }
        }
    }
    return [dict keys $found]
}

# Find the registers that feed themselves within one or more cycles
puts "profile: tracing register loops"
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lappend registers $inst
    }
}
set fanout [dict create]
foreach inst $registers {
    dict set fanout [$inst getName] [::register_fanout $inst]
}
set ::loop_registers {}
dict for {name targets} $fanout {
    set seen [dict create]
    set pending $targets
    while {[llength $pending]} {
        set next [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $next]} continue
        dict set seen $next 1
        lappend pending {*}[dict get $fanout $next]
    }
    if {[dict exists $seen $name]} {
        lappend ::loop_registers $name
    }
}
puts "profile: [llength $::loop_registers] of [llength $registers] registers lie on a loop"
if {![llength $::loop_registers]} {
    error "profile: no register feeds itself, so the loop can't be timed"
}

# Report the loop and the whole unit at each corner
proc ::report_slack {stage} {
    set loop_cells [lmap name $::loop_registers {sta::find_instance $name}]
    set report [open $::env(PROFILE_DIR)/scd_profile_slack.part a]
    foreach corner {slow fast} {
        foreach check {max min} {
            # Read each slack at once, because the next path search frees the earlier path ends
            set loop [get_property [lindex [find_timing_paths -path_delay $check -scenes $corner -from $loop_cells -to $loop_cells -sort_by_slack -group_path_count 1] 0] slack]
            set unit [get_property [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            puts $report [format "%-16s %-8s %-8s %12.3f %12.3f" $stage $corner $name $loop $unit]
            set ::loop_slack($corner,$name) $loop
        }
    }
    close $report

    # Keep the worst loop paths for the run record
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -from $loop_cells -to $loop_cells -group_path_count 3 -fields {fanout cap slew} -digits 3 > $::env(PROFILE_DIR)/scd_profile_loop_${stage}_$corner.txt
    }
}

set report [open $::env(PROFILE_DIR)/scd_profile_slack.part w]
puts $report [format "%-16s %-8s %-8s %12s %12s" stage corner check loop_ns unit_ns]
close $report
