# Timing model checks

set design zabrze_scd
set side $::env(VIEWS_CHECK)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set netlist $views_dir/$design.v
set liberty $views_dir/${design}_$corner.lib
set min_liberty $views_dir/${design}_${corner}_min.lib
set spef $views_dir/${design}_$corner.spef
set figures_file $check_dir/${corner}_design.txt
file mkdir $check_dir

proc views_fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# Port declarations of the netlist, as {direction range name}
proc netlist_header {netlist} {
    set declarations {}
    set file [open $netlist r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*wire\s|^\s+[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $file
    return $declarations
}

# Ports of the netlist, one bit each, as {name direction}
proc netlist_ports {netlist} {
    set ports {}
    foreach declaration [netlist_header $netlist] {
        lassign $declaration direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports [list "$name\[$bit\]" $direction]
            }
        } else {
            lappend ports [list $name $direction]
        }
    }
    return $ports
}

# Read the netlist view on one corner's libraries
proc read_netlist_view {corner netlist spef} {
    global design
    foreach view [list $netlist $spef] {
        if {![file exists $view]} {
            views_fail "$view does not exist"
        }
    }
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_verilog $netlist
    link_design $design
}

# Read a SPEF view and check its annotation
proc read_spef_view {corner spef} {
    sta::redirect_string_begin
    read_spef $spef
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found 0 partially unannotated} $annotation] || [regexp {Warning|Error} $annotation]} {
        views_fail "the SPEF does not annotate the netlist cleanly: [string range $annotation 0 400]"
    }
    puts "views: $corner netlist and SPEF read"
}

# Port timing under plain constraints
# Both sides get the same clocks, uncertainty and loads, with every budget counted from the clock
# port, so that the model and the netlist answer the same question. No derate is applied, because
# the model carries none.
proc constrain_ports {} {
    create_clock -name clk -period 8.695 [get_ports clk]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0.26 [get_clocks clk]
    set_clock_uncertainty -setup 0.6 [get_clocks hclk]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
    set_load 0.020 [get_ports {hreadyout hresp hrdata[*] irq}]
    set stream [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
    set fabric [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] hresetn}]
    foreach delay {-max -min} {
        set_input_delay -clock clk $delay 0.0 $stream
        set_input_delay -clock hclk $delay 0.0 $fabric
        set_output_delay -clock clk $delay 0.0 [get_ports s_axis_tready]
        set_output_delay -clock hclk $delay 0.0 [get_ports {hreadyout hresp hrdata[*] irq}]
    }
}

# Worst setup and hold slack at each stream and AHB port
proc port_figures {} {
    set figures [dict create]
    foreach port [get_ports {s_axis_* h* irq}] {
        set name [get_full_name $port]
        if {$name eq "hclk"} {
            continue
        }
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $way $port -path_delay $delay -sort_by_slack] 0]
            if {$path ne ""} {
                dict set figures $name $delay [get_property $path slack]
            }
        }
    }
    return $figures
}

switch $side {
    structure {
        # Read the model and its minimum-delay model alone
        foreach {file library} [list $liberty ${design}_$corner $min_liberty ${design}_${corner}_min] {
            if {![file exists $file]} {
                views_fail "$file does not exist"
            }
            read_liberty $file
            if {[get_lib_cells -quiet $library/$design] eq ""} {
                views_fail "$file holds no cell $library/$design"
            }
        }
        foreach library [list ${design}_$corner ${design}_${corner}_min] {
            set cell [get_lib_cells $library/$design]

            # Check the clock pins
            # Pin names and directions against the abstract are left to the chip's sign-off, which
            # compares every macro's LEF and Liberty.
            set ports [netlist_ports $netlist]
            foreach clock {clk hclk} {
                set pin [get_lib_pins -quiet $library/$design/$clock]
                if {$pin eq "" || ![get_property $pin is_clock]} {
                    views_fail "$clock is no clock pin in $library"
                }
            }
            puts "views: $library has clk and hclk as clocks"

            # Collect the arcs by pin
            # The name of a clock tree arc crashes the timer, so those arcs are passed over first.
            set arcs [dict create]
            foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
                set role [$arc role]
                if {$role in {setup hold {Reg Clk to Q}} \
                    && [regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc full_name] -> from to]} {
                    dict lappend arcs $to [list $role $from]
                }
            }

            # Check the stream and AHB arcs
            # htrans[0] has no arc, because the slave decodes htrans[1] alone.
            set expected {}
            foreach port $ports {
                lassign $port name direction
                if {[string match s_axis_* $name]} {
                    set clock clk
                } elseif {[regexp {^(hsel|hwrite|hready|haddr|htrans|hsize|hwdata|hresetn|hreadyout|hresp|hrdata|irq)\M} $name] \
                    && $name ne "htrans\[0\]"} {
                    set clock hclk
                } else {
                    continue
                }
                set roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
                foreach role $roles {
                    if {[lsearch -exact [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] [list $role $clock]] < 0} {
                        views_fail "$name has no $role arc from $clock in $library"
                    }
                }
                lappend expected $name
            }
            puts "views: $library has setup and hold arcs on every stream and AHB input and clock-to-output arcs on their outputs ([llength $expected] pins)"
        }
        puts "views: PASS $corner model structure"
    }

    design {
        # Time the netlist with its parasitics
        # The ports are constrained ahead of read_spef, in the same order as the model session.
        read_netlist_view $corner $netlist $spef
        constrain_ports
        read_spef_view $corner $spef
        set figures [port_figures]
        set file [open $figures_file w]
        puts $file $figures
        close $file
        puts "views: PASS $corner netlist timed at [dict size $figures] ports, figures in $figures_file"
    }

    model {
        # Wrap the model in a top of the same ports
        if {![file exists $figures_file]} {
            views_fail "$figures_file does not exist"
        }
        set file [open $figures_file r]
        set reference [read $file]
        close $file
        # The minimum-delay model gives the shortest clock-to-output paths
        if {![file exists $min_liberty]} {
            views_fail "$min_liberty does not exist"
        }
        read_liberty $liberty
        read_liberty -min $min_liberty
        set names {}
        set declarations {}
        set connections {}
        foreach declaration [netlist_header $netlist] {
            lassign $declaration direction range name
            lappend names $name
            lappend declarations "  [string trim "$direction $range"] $name;"
            lappend connections ".$name\($name\)"
        }
        set wrapper $check_dir/${corner}_wrapper.v
        set file [open $wrapper w]
        puts $file "module ${design}_wrapper ([join $names {, }]);"
        puts $file [join $declarations "\n"]
        puts $file "  $design u_block ([join $connections {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design ${design}_wrapper
        constrain_ports
        set figures [port_figures]

        # Compare the model with the netlist
        # A positive difference means that the model promises more slack than the netlist has.
        set tolerance 0.010
        set groups [dict create]
        set failed {}
        dict for {name delays} $reference {
            set group [expr {[string match s_axis_* $name] ? "stream" : "AHB"}]
            set direction [get_property [get_ports $name] direction]
            dict for {delay slack} $delays {
                set key "$group $direction [expr {$delay eq {max} ? {setup} : {hold}}]"
                if {![dict exists $figures $name $delay]} {
                    lappend failed [list 99.0 $name "$delay, no path in the model,"]
                    continue
                }
                set difference [expr {[dict get $figures $name $delay] - $slack}]
                if {![dict exists $groups $key] || $difference > [lindex [dict get $groups $key] 1]} {
                    dict set groups $key [list $name $difference $slack [dict get $figures $name $delay]]
                }
                if {$difference > $tolerance} {
                    lappend failed [list $difference $name $delay]
                }
            }
        }
        set report [open $check_dir/${corner}_compare.txt w]
        set header [format "%-22s %-18s %10s %10s %10s" "ports, check" "port" "netlist" "model" "difference"]
        puts $header
        puts $report $header
        foreach key [lsort [dict keys $groups]] {
            lassign [dict get $groups $key] name difference slack model
            set line [format "%-22s %-18s %10.3f %10.3f %+10.3f" $key $name $slack $model $difference]
            puts $line
            puts $report $line
        }
        close $report
        if {[llength $failed] > 0} {
            puts "views: $corner model is optimistic at [llength $failed] port checks, worst first:"
            foreach entry [lrange [lsort -decreasing -real -index 0 $failed] 0 9] {
                lassign $entry difference name delay
                puts [format "  %-18s %s %.3f ns" $name $delay $difference]
            }
            views_fail "$corner model timing differs from the netlist"
        }
        puts "views: PASS $corner model timing within $tolerance ns of the netlist"
    }

    sdc {
        # Read a mode's constraints on the netlist
        set mode $::env(VIEWS_MODE)
        set sdc $views_dir/${design}_$mode.sdc
        set flow_file $check_dir/${mode}_flow.txt
        foreach input [list $sdc $flow_file] {
            if {![file exists $input]} {
                views_fail "$input does not exist"
            }
        }
        read_netlist_view $corner $netlist $spef
        read_spef_view $corner $spef
        sta::redirect_string_begin
        read_sdc $sdc
        check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
        set sdc_log [sta::redirect_string_end]
        if {[regexp {WARNING|ERROR|Warning|Error} $sdc_log]} {
            views_fail "$sdc does not read cleanly on the netlist: [string range $sdc_log 0 400]"
        }

        # Compare the slack with the flow session
        set file [open $flow_file r]
        set flow [read $file]
        close $file
        set failed 0
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
            set expected none
            foreach line [split $flow "\n"] {
                if {[lrange $line 0 1] eq [list $corner $delay]} {
                    set expected [lindex $line 2]
                }
            }
            puts "views: $mode $corner $delay slack $slack on the netlist, $expected in the flow"
            if {$slack eq "none" || $expected eq "none" || abs($slack - $expected) > 0.005} {
                set failed 1
            }
        }
        if {$failed} {
            views_fail "$mode constraints time the netlist differently from the flow"
        }
        puts "views: PASS $mode constraints at the $corner corner"
    }

    default {
        views_fail "unknown check $side"
    }
}
