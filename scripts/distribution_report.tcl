# Scan enable, tie and clock distribution of a routed database, on its extracted parasitics
#
# Run from the project root:
#   PNR_BUILD=build/flow PNR_SDC=constraints/zabrze_scd_func.sdc PNR_THREADS=4 FLOW_HOME=... PDK_ROOT=... \
#     REPORT_DB_STAGE=final REPORT_SPEF_STAGE=pins openroad -no_init -exit scripts/distribution_report.tcl
# REPORT_SPEF_STAGE=placement times an unrouted stage on placement estimates instead.
# Prints the worst slew on the SCE pins and the worst setup path from scan_en at the slow corner, the
# loads of the tie cells, the clock tree's cells by master, the spread and slew of the register clock
# pins, and the worst hold path at the fast corner with both clock paths. Not a check: the figures go
# into the run records. It stops with an error where a report would be empty.

source [file join [file dirname [info script]] .. flow common.tcl]

read_physical_libraries
set ::clock_tree_built 1
load_stage $::env(REPORT_DB_STAGE)
if {$::env(REPORT_SPEF_STAGE) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_corner_parasitics $::env(REPORT_SPEF_STAGE)
}
set block [ord::get_db_block]

# Scan enable
set worst_slew 0.0
set worst_pin ""
set sce_pins {}
foreach pin [get_pins -hierarchical */SCE] {
    if {![string match sg13g2_sdf* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
        continue
    }
    lappend sce_pins $pin
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$worst_pin eq ""} {
    stage_fail "no scan flop SCE pin has a slew"
}
# Walk the buffers from the port, level by level
set nets [list [[$block findBTerm scan_en] getNet]]
set level 0
while {[llength $nets] > 0} {
    set next {}
    set counts {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                dict incr counts [[$inst getMaster] getName]
                lappend next [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $next] > 0} {
        puts "scan_en: level $level, [llength $next] buffers ([join [lmap {m n} $counts {string cat $n " " $m}] ", "])"
    }
    set nets $next
    incr level
}
puts [format "scan_en: worst scan flop SCE slew %.3f ns at the slow corner, at %s" $worst_slew $worst_pin]
lassign [corner_slack slow max $sce_pins] sce_setup
lassign [corner_slack fast min $sce_pins] sce_hold
puts [format "scan_en: worst SCE setup slack %.3f ns at slow, hold slack %.3f ns at fast" $sce_setup $sce_hold]
report_checks -path_delay max -scenes slow -from [get_ports scan_en] -fields {fanout cap slew} -digits 3

# Tie cells
set ties 0
set tie_loads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr ties
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads 0
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
                dict incr tie_loads $loads
            }
        }
    }
}
puts "ties: $ties tie cells; loads per tie cell: [lsort -integer -stride 2 $tie_loads]"

# Clock tree
set tree {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match *_clock_buffer $name]
        || [string match hclk_balance_* $name]} {
        dict incr tree [[$inst getMaster] getName]
    }
}
puts "clock tree: [lsort -stride 2 $tree]"
foreach clock {clk hclk} {
    set arrivals [lsort -real [dict values [register_arrivals $clock]]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns at the slow corner" $clock \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
set worst_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock pins: worst slew %.3f ns at the slow corner, at %s" $worst_slew $worst_pin]

# Worst hold path with both clock paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {cap slew} -digits 3
