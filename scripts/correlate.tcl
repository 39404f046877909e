# Flow and sign-off slack on the worst paths

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set stage $::env(CORRELATE_STAGE)
set signoff_dir $::env(CORRELATE_SIGNOFF_PARASITICS)
set out_file $::env(CORRELATE_OUT)
load_stage $stage
set count 20

# Worst endpoints and their slack in one parasitics setting
proc endpoint_slacks {corner delay} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -endpoint_path_count 1 \
            -group_path_count 1000000 -sort_by_slack] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Time on the flow's parasitics
read_corner_parasitics $stage
set flow_setup [endpoint_slacks slow max]
set flow_hold [endpoint_slacks fast min]

# Time on the sign-off parasitics
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file exists $signoff_dir/$file]} {
        stage_fail "$signoff_dir/$file is missing"
    }
    read_spef -corner $corner $signoff_dir/$file
}
set signoff_setup [endpoint_slacks slow max]
set signoff_hold [endpoint_slacks fast min]

# Compare the worst endpoints of each side
set report [open $out_file w]
foreach {label flow signoff} [list "setup, slow" $flow_setup $signoff_setup "hold, fast" $flow_hold $signoff_hold] {
    set worst {}
    dict for {pin slack} $signoff {
        lappend worst [list $pin $slack]
    }
    set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$count - 1}]]
    puts $report "$label, worst $count endpoints on the sign-off parasitics, slack in ns"
    puts $report [format "  %-60s %9s %9s %9s" endpoint flow signoff difference]
    set largest 0.0
    foreach entry $worst {
        lassign $entry pin signoff_slack
        if {![dict exists $flow $pin]} {
            stage_fail "$pin is timed on the sign-off parasitics only"
        }
        set flow_slack [dict get $flow $pin]
        set difference [expr {$flow_slack - $signoff_slack}]
        set largest [expr {max($largest, abs($difference))}]
        puts $report [format "  %-60s %9.3f %9.3f %+9.3f" $pin $flow_slack $signoff_slack $difference]
    }
    puts $report [format "  largest difference %.3f ns\n" $largest]
}
close $report
puts "correlate: wrote $out_file"
