# Scan chain stitching

# Collect the scan flops by clock
set block [ord::get_db_block]
set hclk_net [[$block findBTerm hclk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set band_height [expr {50 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq $hclk_net ? 0 : 1}]
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $domain $band $along $inst]
}

# Order the flops along a serpentine through the placement
# The hclk flops come first, so exactly one chain changes clock. Each lsort keeps the order of
# equal keys, so the three sorts give clock, then band, then position along the band.
set order [lsort -integer -index 2 $flops]
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]

# Cut the order into chains that differ by at most one flop
set chain_count 8
set total [llength $order]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set next [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $order $first [expr {$next - 1}]]

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $members] - 1}]
    if {[string match *stage1* [[lindex $members $last 3] getName]]} {
        set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
    }

    # Link scan_in through every flop
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach entry $members {
        set inst [lindex $entry 3]
        [$inst findITerm SCE] connect $scan_en_net

        # Insert a lockup latch where the chain changes clock
        # The latch is transparent while the launching clock is low, which holds the bit for the
        # half cycle that covers the skew between the two clocks.
        if {$previous ne "" && [lindex $previous 0] != [lindex $entry 0]} {
            set source [lindex $previous 3]
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            set latched_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $latched_net
            lassign [$inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous_net $latched_net
            incr latches
        }

        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $entry
    }

    # Drive scan_out from the last flop in place of the RTL tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    if {[llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
    puts [format "scan: chain %d has %d flops, from %s to %s" $chain [llength $members] \
        [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
}
puts "scan: $total flops in $chain_count chains, $latches lockup latches"
