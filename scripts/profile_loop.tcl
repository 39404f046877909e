# Profile loop slack

# Report a failure and stop
proc loop_fail {message} {
    puts "profile_loop: FAIL $message"
    exit 1
}

set database $::env(PROFILE_LOOP_DB)
set spef_slow [expr {[info exists ::env(PROFILE_LOOP_SPEF_SLOW)] ? $::env(PROFILE_LOOP_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(PROFILE_LOOP_SPEF_FAST)] ? $::env(PROFILE_LOOP_SPEF_FAST) : ""}]
set out_dir $::env(PROFILE_LOOP_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints zabrze_scd_func.sdc]
if {![file exists $database]} {
    loop_fail "database $database does not exist"
}
if {($spef_slow eq "") != ($spef_fast eq "")} {
    loop_fail "give the SPEF of both corners or of neither"
}
foreach spef [list $spef_slow $spef_fast] {
    if {$spef ne "" && ![file exists $spef]} {
        loop_fail "SPEF $spef does not exist"
    }
}

# Read both corners with the SRAM views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
puts "profile_loop: reading $database"
read_db $database

# Propagate the clocks once a tree has been built
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
puts "profile_loop: [expr {$::clock_tree_built ? {clock tree found, clocks propagated} : {no clock tree, ideal clocks}}]"
read_sdc $sdc
source $platform_dir/setRC.tcl

# Take the extracted parasitics when given, else estimate them from the placement
if {$spef_slow ne ""} {
    puts "profile_loop: parasitics from $spef_slow and $spef_fast"
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
} else {
    puts "profile_loop: parasitics estimated from the placement"
    estimate_parasitics -placement
}

# Collect the register fanout of one register through logic
# Only D pins count, so scan shift paths do not close a loop.
proc register_fanout {start} {
    set found [dict create]
    set visited [dict create]
    set pending [list $start]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set load [$sink getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$sink getMTerm] getName] eq "D"} {
                        dict set found [$load getName] 1
                    }
                    continue
                }
                if {![dict exists $visited [$load getName]]} {
                    dict set visited [$load getName] 1
                    lappend pending $load
                }
            }
        }
    }
    return [dict keys $found]
}

# Find the running-sum registers that feed themselves
set block [ord::get_db_block]
set sums {}
foreach inst [$block getInsts] {
    if {[string match u_profile/g_sum* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend sums $inst
    }
}
puts "profile_loop: [llength $sums] registers in the running sums of u_profile"
if {![llength $sums]} {
    loop_fail "no running-sum registers under u_profile/g_sum"
}
set fanout [dict create]
foreach inst $sums {
    dict set fanout [$inst getName] [register_fanout $inst]
}
# Keep the registers that come back to themselves through another register
# An enable flop feeds itself through its hold mux, which alone does not make it part of the loop.
set loop_names {}
dict for {name targets} $fanout {
    set seen [dict create]
    set pending [lsearch -all -inline -not -exact $targets $name]
    set closed 0
    while {[llength $pending]} {
        set next [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$next eq $name} {
            set closed 1
            break
        }
        if {[dict exists $seen $next] || ![dict exists $fanout $next]} {
            continue
        }
        dict set seen $next 1
        lappend pending {*}[dict get $fanout $next]
    }
    if {$closed} {
        lappend loop_names $name
    }
}
if {![llength $loop_names]} {
    loop_fail "no running-sum register feeds itself"
}

# Name the loop registers by group
set groups [dict create]
foreach name $loop_names {
    regsub -all {\\\[[0-9]+\\\]} $name {} group
    regsub {\$.*$} $group {} group
    dict incr groups $group
}
dict for {group count} $groups {
    puts [format "profile_loop: %4d registers in %s" $count $group]
}
puts "profile_loop: [llength $loop_names] of [llength $sums] running-sum registers lie on the loop"

# Time the paths that start and end on loop registers
set loop_cells [lmap name $loop_names {sta::find_instance $name}]
set loop_data [lmap name $loop_names {sta::find_pin $name/D}]
set setup_paths [find_timing_paths -path_delay max -scenes slow -from $loop_cells -to $loop_data -sort_by_slack -group_path_count 1]
if {![llength $setup_paths]} {
    loop_fail "no setup path between loop registers at the slow corner"
}
set setup_slow [get_property [lindex $setup_paths 0] slack]
set hold_paths [find_timing_paths -path_delay min -scenes fast -from $loop_cells -to $loop_data -sort_by_slack -group_path_count 1]
if {![llength $hold_paths]} {
    loop_fail "no hold path between loop registers at the fast corner"
}
set hold_fast [get_property [lindex $hold_paths 0] slack]

# Keep the worst paths beside the figures
report_checks -path_delay max -scenes slow -from $loop_cells -to $loop_data -group_path_count 3 \
    -fields {fanout cap slew} -digits 3 > $out_dir/profile_loop_setup_slow.rpt
report_checks -path_delay min -scenes fast -from $loop_cells -to $loop_data -group_path_count 3 \
    -fields {fanout cap slew} -digits 3 > $out_dir/profile_loop_hold_fast.rpt
foreach report {profile_loop_setup_slow.rpt profile_loop_hold_fast.rpt} {
    if {![file exists $out_dir/$report] || ![regexp {slack} [exec cat $out_dir/$report]]} {
        loop_fail "report $report is missing or holds no path"
    }
}
puts "profile_loop: reports in $out_dir"

puts [format "profile_loop setup_slow_ns %.3f" $setup_slow]
puts [format "profile_loop hold_fast_ns %.3f" $hold_fast]
if {$setup_slow < 0} {
    loop_fail [format "loop setup slack %.3f ns at the slow corner" $setup_slow]
}
puts [format "profile_loop: PASS setup %.3f ns at slow, hold %.3f ns at fast" $setup_slow $hold_fast]
