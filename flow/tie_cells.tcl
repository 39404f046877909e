# Tie cells shared by neighbouring loads
#
# Every flop has a reset pin, so a flop without a reset ties it high, and the SRAMs' unused pins are
# tied too. repair_tie_fanout gives each of these pins a tie cell of its own: release 1.0 carried
# 5,215 sg13g2_tiehi and 1,167 sg13g2_tielo cells, 46,300 um2 and a tenth of all cells, each with one
# load. Here the loads of each tie master are split by location into groups of eight, the fanout
# limit, never across a macro (group_in_macro_gaps), and each group gets one tie cell at its centre,
# which legalization then places beside them.
# A tie cell that drives a port is left as it is.
# Sourced by the placement stage in place of repair_tie_fanout.

proc share_tie_cells {master_name pin_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set old {}
    set items {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            continue
        }
        lappend old $inst
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
            }
        }
    }

    # Take the loads off the old tie nets, and remove the old cells and nets
    foreach item $items {
        [lindex $item 0] disconnect
    }
    foreach inst $old {
        set net [[$inst findITerm $pin_name] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    set index 0
    foreach group [group_in_macro_gaps $items 8] {
        set sx 0
        set sy 0
        foreach item $group {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set name ${prefix}_$index
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $pin_name] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        set cx [expr {round(double($sx) / [llength $group]) - [$master getWidth] / 2}]
        set cy [expr {round(double($sy) / [llength $group]) - [$master getHeight] / 2}]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        incr index
    }
    puts [format "tie cells: %d %s cells for %d loads, %d before" $index $master_name [llength $items] [llength $old]]
}

share_tie_cells sg13g2_tielo L_LO tie_lo
share_tie_cells sg13g2_tiehi L_HI tie_hi
