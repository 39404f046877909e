# Scan enable distribution
#
# scan_en reaches the SCE pin of every scan flop. Left to repair_design, its 5,279 loads got a tree of
# 941 buffers, eleven levels deep and mostly sg13g2_buf_1, whose longest branch was the worst
# functional setup path of release 1.0 (buf_1 cells driving 0.088 pF at 0.56 ns of slew). Here the
# tree is built level by level from the port buffer at the south pin: the loads are split by
# location into groups of eight, the fanout limit, each group gets a buffer at its centre, and the
# buffers are grouped again until at most eight are left for the port buffer (group_by_location in
# common.tcl). The leaves and the level above them group only loads that lie in one gap between
# macros (group_in_macro_gaps): a first trial grouped across the 785 um block buffer macros, and its
# level-two nets crossed them where detailed routing shorts via stacks to the macros' supply pins.
# Sourced by the placement stage after the ports are buffered and before repair_design.

# Buffer of each level, counted from the scan flops: a leaf drives eight SCE pins, with a stronger
# buffer where its flops spread over more than 100 um (half perimeter), since a first trial's buf_1
# leaves reached 0.68 ns of slew on the spread block buffer columns. The levels above drive longer
# wires.
set scan_enable_masters {1 sg13g2_buf_1 2 sg13g2_buf_4 3 sg13g2_buf_8}
set scan_enable_spread_leaf {100.0 sg13g2_buf_2}
set scan_enable_top_master sg13g2_buf_16

proc build_scan_enable_tree {} {
    global scan_enable_masters scan_enable_top_master scan_enable_spread_leaf
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]

    # The port buffer drives the tree
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
        stage_fail "scan_en does not reach exactly one port buffer"
    }
    set root_net [[$port_buffer findITerm X] getNet]

    set items {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
        }
    }
    set loads [llength $items]
    set level 1
    set total 0
    set summary {}
    while {[llength $items] > 8} {
        set level_master [expr {[dict exists $scan_enable_masters $level] ?
            [dict get $scan_enable_masters $level] : $scan_enable_top_master}]
        set next {}
        set index 0
        set masters {}
        # The first two levels group only loads that lie in one gap between macros
        set groups [expr {$level <= 2 ? [group_in_macro_gaps $items 8] : [group_by_location $items 8]}]
        foreach group $groups {
            set sx 0
            set sy 0
            set xs {}
            set ys {}
            foreach item $group {
                set sx [expr {$sx + [lindex $item 1]}]
                set sy [expr {$sy + [lindex $item 2]}]
                lappend xs [lindex $item 1]
                lappend ys [lindex $item 2]
            }
            set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
            set master_name $level_master
            if {$level == 1 && $spread > [lindex $scan_enable_spread_leaf 0]} {
                set master_name [lindex $scan_enable_spread_leaf 1]
            }
            dict incr masters $master_name
            set master [[ord::get_db] findMaster $master_name]
            set cx [expr {round(double($sx) / [llength $group])}]
            set cy [expr {round(double($sy) / [llength $group])}]
            set name scan_en_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $cx $cy]
            incr index
        }
        dict for {name count} $masters {
            lappend summary "$count $name"
        }
        incr total $index
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $root_net
    }
    puts [format "scan enable: %d loads, %d buffers on %d levels (%s), %d driven by [$port_buffer getName]" \
        $loads $total [expr {$level - 1}] [join $summary ", "] [llength $items]]
}

build_scan_enable_tree
