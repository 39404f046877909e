# Scan chain trace

set input $::env(SCAN_FLUSH_INPUT)
set out_dir $::env(SCAN_FLUSH_DIR)
set chain_count 8

# Report a failure and stop
proc trace_fail {message} {
    puts "scan_flush: FAIL $message"
    exit 1
}

# Read a database, or a netlist on the kit views
if {[string match *.odb $input]} {
    puts "scan_flush: reading database $input"
    read_db $input
    set netlist $out_dir/zabrze_scd.v
    write_verilog $netlist
    puts "scan_flush: wrote netlist $netlist"
} elseif {[string match *.v $input]} {
    puts "scan_flush: reading netlist $input"
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_lef $sram_dir/lef/$master.lef
    }
    read_verilog $input
    link_design zabrze_scd
    set netlist $input
} else {
    trace_fail "input $input is neither a .odb database nor a .v netlist"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    trace_fail "no design in $input"
}

# Name the role of a sink pin on a scan path
proc scan_role {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
        return [expr {$pin eq "SCD" ? "flop" : ""}]
    }
    if {[string match sg13g2_dl?r* $master] && $pin eq "D"} {
        return latch
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master] && $pin eq "A"} {
        return inverter
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the next scan flop or scan_out port behind one net
# Buffers, inverters and the lockup latch pass the bit on within the cycle, so the search runs
# through them and keeps the inversion parity and the latch count. Functional loads are ignored.
proc scan_targets {net parity latches depth} {
    set found {}
    if {$net eq "NULL" || $depth > 64} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity $latches]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [scan_role $iterm] {
            flop {
                lappend found [list flop $inst $parity $latches]
            }
            buffer {
                lappend found {*}[scan_targets [output_net $inst] $parity $latches [expr {$depth + 1}]]
            }
            inverter {
                lappend found {*}[scan_targets [output_net $inst] [expr {1 - $parity}] $latches [expr {$depth + 1}]]
            }
            latch {
                lappend found {*}[scan_targets [output_net $inst] $parity [expr {$latches + 1}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Collect every register of the design
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] ""
    }
}
puts "scan_flush: [dict size $registers] flip-flops in the design"

# Walk each chain from scan_in to its end
set errors 0
set summary [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        trace_fail "port scan_in\[$chain\] is missing"
    }
    set net [$port getNet]
    set length 0
    set parity 0
    set latches 0
    set end ""
    set problem ""
    set members [open $out_dir/chain_$chain.txt w]
    while {1} {
        set targets [scan_targets $net $parity $latches 0]
        if {[llength $targets] == 0} {
            set problem "dead end after $length flops"
            break
        }
        if {[llength $targets] > 1} {
            set problem "forks after $length flops into [llength $targets] scan inputs"
            break
        }
        lassign [lindex $targets 0] kind object parity latches
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        if {[dict get $registers $name] ne ""} {
            set problem "meets $name again, which is already on chain [dict get $registers $name]"
            break
        }
        dict set registers $name $chain
        incr length
        puts $members "$length $name"
        set net [output_net $object]
    }
    close $members
    if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
        set problem "ends at $end"
    }
    if {$problem eq "" && $length == 0} {
        set problem "holds no flop"
    }
    set status [expr {$problem eq "" ? "ok" : "broken"}]
    if {$problem ne ""} {
        incr errors
    }
    puts $summary "$chain $length $parity $latches $status"
    puts [format "scan_flush: chain %d traced, %d flops and %d lockup %s, %s%s" $chain $length $latches \
        [expr {$latches == 1 ? "latch" : "latches"}] [expr {$parity ? "inverting" : "not inverting"}] \
        [expr {$problem eq "" ? "" : ", $problem"}]]
}

# Every register must sit on a chain
set orphans {}
dict for {name chain} $registers {
    if {$chain eq ""} {
        lappend orphans $name
    }
}
puts $summary "orphans [llength $orphans]"
close $summary
if {[llength $orphans]} {
    incr errors
    puts "scan_flush: [llength $orphans] flip-flops lie on no chain, for example [lrange $orphans 0 4]"
}
puts "scan_flush: trace found $errors problems"
