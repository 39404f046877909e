# Synthesis reports

proc ::cell_summary {title} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create all 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 logic 0]
    set areas [dict create all 0.0 buffers 0.0 ties 0.0 registers 0.0 clock_gates 0.0 macros 0.0 logic 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            set kind buffers
        } elseif {[string match sg13g2_tie* $name]} {
            set kind ties
        } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $name]} {
            set kind registers
        } elseif {[string match sg13g2_*lgcp* $name]} {
            set kind clock_gates
        } else {
            set kind logic
        }
        dict incr counts all
        dict incr counts $kind
        dict set areas all [expr {[dict get $areas all] + $area}]
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set lines [list $title [format "%-12s %8s %14s" group cells area_um2]]
    foreach kind {all registers clock_gates logic buffers ties macros} {
        lappend lines [format "%-12s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    lappend lines ""
    return [join $lines "\n"]
}

proc ::unit_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    set areas [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set unit [lindex [split [$inst getName] /] 0]
        if {[llength [split [$inst getName] /]] == 1} {
            set unit top
        }
        dict incr counts $unit
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
    }
    set lines [list "Standard cells by unit" [format "%-16s %8s %14s" unit cells area_um2]]
    foreach unit [lsort [dict keys $counts]] {
        lappend lines [format "%-16s %8d %14.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    }
    lappend lines ""
    return [join $lines "\n"]
}

proc ::worst_paths {count} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    set total 0.0
    set units [dict create]
    set data_lines {}
    set reset_lines {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set line [format "%9.3f  %-60s  %s" $slack $start $end]
        if {[regexp {/(RESET_B|SET_B)$} $end]} {
            if {[llength $reset_lines] < 5} {
                lappend reset_lines $line
            }
            continue
        }
        if {[llength $data_lines] < $count} {
            lappend data_lines $line
        }
        set unit [expr {[string first / $end] < 0 ? "ports" : [lindex [split $end /] 0]}]
        if {![dict exists $units $unit]} {
            dict set units $unit $line
        }
    }
    set header [format "%9s  %-60s  %s" slack_ns startpoint endpoint]
    set lines [list "failing endpoints $failing" "total negative slack [format %.3f $total] ns" ""]
    lappend lines "Worst data path into each unit" $header {*}[dict values $units] ""
    lappend lines "Worst reset recovery paths" $header {*}$reset_lines ""
    lappend lines "Worst data paths" $header {*}$data_lines
    return [join $lines "\n"]
}

# Time the mapped netlist at the slow corner with ideal clocks and no wires
puts "synth_report: timing the netlist at the slow corner"
set timing [open $::env(REPORTS_DIR)/synth_timing.txt w]
puts $timing "Slow corner, ideal clocks, no wire load, ABC buffers in place"
puts $timing [::worst_paths 100]
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/synth_paths.txt

# Count cells before and after removing the ABC buffers
puts "synth_report: counting cells"
set summary [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $summary [::cell_summary "As synthesized"]
remove_buffers
puts $summary [::cell_summary "Without ABC buffers"]
puts $summary [::unit_summary]
close $summary
