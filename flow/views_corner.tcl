# Parasitics and timing model of one corner

set design zabrze_scd
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(VIEWS_THREADS)

proc views_fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# Pick the corner's libraries and RC scale
# The platform's extraction rules are nominal only. Capacitance is scaled by the spread of the
# kit's maximum and minimum rule sets, the same factors that sign-off timing applies.
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
        set capacitance_scale 1.12
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
        set capacitance_scale 0.88
    }
    default {
        views_fail "unknown corner $corner"
    }
}
foreach input [list $database $source_sdc] {
    if {![file exists $input]} {
        views_fail "$input does not exist"
    }
}

# Load one corner only
# With two corners in one session the model would take the slow clock-to-output times for both.
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
puts "views: $corner corner, reading $database"
read_db $database
set block [ord::get_db_block]

# Restore the cut resistances
# The flow's RC settings leave the vias at a tenth of the technology LEF's resistance in the database,
# and OpenRCX takes via resistance from the layers. The LEF's values are set again, as the sign-off
# extraction does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract and scale the parasitics
set spef $views_dir/${design}_$corner.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $spef
if {![file exists $spef] || [catch {exec grep -q -m1 {^\*D_NET} $spef}]} {
    views_fail "extraction found no routed net in $database"
}
puts "views: wrote $spef, capacitance scaled by $capacitance_scale"

# Read the constraints without drivers, ahead of the parasitics
# A driving cell on the clock ports would be counted into every arc of the model. Port loads set
# after read_spef are added again to every load index of the model's output tables, so the SPEF
# is read last.
set ::clock_tree_built 1
set ::block_model 1
tee -variable sdc_log [list read_sdc $source_sdc]
if {[regexp {WARNING|ERROR} $sdc_log]} {
    views_fail "$source_sdc did not read cleanly"
}

# Annotate every net with a load
# The database reader takes the slash inside flat instance names as a divider, so it reads a copy
# that declares another one. The SPEF itself keeps the slash, which a reader of the netlist needs.
# Drivers without a load (dummy clock loads, unused macro outputs, htrans[0]) are left out of the
# SPEF and are not counted.
exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef > $spef.bar
sta::set_path_divider |
read_spef $spef.bar
sta::set_path_divider /
file delete $spef.bar
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    set terminal [expr {$iterm ne "NULL" ? $iterm : [$block findBTerm $name]}]
    if {$terminal eq "NULL"} {
        views_fail "unknown driver $name in the annotation report"
    }
    set net [$terminal getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unannotated
    }
}
if {$unannotated > 0 || ![regexp {Found 0 partially unannotated} $annotation]} {
    views_fail "the SPEF leaves $unannotated loaded nets unannotated"
}
regexp {Found (\d+) unannotated} $annotation -> idle
puts "views: every loaded net annotated, $idle drivers without a load left out"

# Write the model
set liberty $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.raw

# Mend the area and supplies of the model
# The writer leaves the area statement without its semicolon and gives the cell area, while the
# block takes its whole L. Its supplies come out as signal inputs, so they are turned into
# pg_pin groups with a voltage map.
set points [[$block getDieAreaPolygon] getPoints]
set twice 0.0
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set dbu [$block getDbUnitsPerMicron]
set outline_area [expr {abs($twice) / 2.0 / $dbu / $dbu}]
set raw_file [open $liberty.raw r]
set text [read $raw_file]
close $raw_file

# Write the shortest clock-to-output paths into a minimum-delay model
# The writer gives each output one clock-to-output arc, from its longest path, so an output with a
# short path too reads hold slack that it doesn't have (s_axis_tready by 1.136 ns at the slow corner
# on the third whole run's database). A timer takes one arc of each kind from a model, so the
# shortest paths go into a second model of the same corner, read for minimum delays (OpenSTA:
# read_liberty -min). Each arc's table is timed again here at every load of its index, without
# derate, as the writer times it: the longest arrivals must reproduce the written table within
# 0.010 ns, the tolerance of the model comparison, and the shortest ones replace it in the second
# model. Setup and hold constraints at the inputs are the writer's in both.
proc table_values {group table} {
    set pattern [format {%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $table]
    if {![regexp $pattern $group -> index values]} {
        views_fail "no $table table in a clock-to-output arc"
    }
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}
proc port_arrival {port delay edge} {
    set path [lindex [find_timing_paths -path_delay $delay -${edge}_to $port] 0]
    if {$path eq ""} {
        views_fail "no $delay path to [get_full_name $port] for its clock-to-output arc"
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}
unset_timing_derate
set min_text $text
set min_arcs 0
set largest_gap 0.0
set largest_error 0.0
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
        continue
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set pin_text [string range $text $start $end]
    foreach group [regexp -all -inline {\n      timing\(\) \{\n.*?\n      \}} $pin_text] {
        if {![regexp {timing_type : (rising|falling)_edge;} $group]} {
            continue
        }
        lassign [table_values $group cell_rise] loads rise_max
        lassign [table_values $group cell_fall] fall_loads fall_max
        if {$fall_loads ne $loads} {
            views_fail "$name has rise and fall tables on different loads"
        }
        set tables {cell_rise {} rise_transition {} cell_fall {} fall_transition {}}
        foreach load $loads written_rise $rise_max written_fall $fall_max {
            set_load $load $port
            foreach edge {rise fall} written [list $written_rise $written_fall] {
                set longest [port_arrival $port max $edge]
                set largest_error [expr {max($largest_error, abs($longest - $written))}]
                if {abs($longest - $written) > 0.010} {
                    views_fail "$name $edge at $load pF times to $longest ns against the written $written ns"
                }
                set shortest [port_arrival $port min $edge]
                set largest_gap [expr {max($largest_gap, $written - $shortest)}]
                dict lappend tables cell_$edge [format %.5f $shortest]
                dict lappend tables ${edge}_transition [format %.5f [get_property $port slew_min_$edge]]
            }
        }
        set_load 0 $port
        regexp {related_pin : "[^"]+";\s*timing_type : \w+;} $group header
        regexp {cell_rise\((\w+)\)} $group -> template
        set index [join [lmap load $loads {format %.5f $load}] ", "]
        set min_group "\n      timing() \{\n        $header"
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
            append min_group "\n        $table\($template\) \{\n          index_1(\"$index\");"
            append min_group "\n          values(\"[join [dict get $tables $table] ,]\");\n        \}"
        }
        append min_group "\n      \}"
        set position [string first $group $min_text [string first "pin(\"$name\") \{" $min_text]]
        set min_text "[string range $min_text 0 [expr {$position - 1}]]$min_group[string range $min_text [expr {$position + [string length $group]}] end]"
        incr min_arcs
    }
}
if {$min_arcs == 0} {
    views_fail "the model has no clock-to-output arc"
}
puts [format "views: %d clock-to-output arcs timed again; longest paths within %.4f ns of the written tables, shortest up to %.3f ns under them" \
    $min_arcs $largest_error $largest_gap]

# Mend the area and supplies of a model
proc mend_model {text library} {
    global block outline_area design corner
    if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : [format %.3f $outline_area];\n" text]} {
        views_fail "the model has no area statement"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        views_fail "the model has no nominal voltage"
    }
    if {![regsub "library \\(${design}_$corner\\)" $text "library ($library)" text]} {
        views_fail "the model has no library ${design}_$corner"
    }
    set voltage_maps ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        switch [$bterm getSigType] {
            POWER {
                set type primary_power
                set level $voltage
            }
            GROUND {
                set type primary_ground
                set level 0.0
            }
            default {
                continue
            }
        }
        set pattern "pin\\(\"$name\"\\) \{\[^\}\]*\}"
        set replacement "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
        if {![regsub $pattern $text $replacement text]} {
            views_fail "the model has no pin $name"
        }
        append voltage_maps "  voltage_map ($name, $level);\n"
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text
    return $text
}
set min_liberty $views_dir/${design}_${corner}_min.lib
foreach {file model_text library} [list $liberty $text ${design}_$corner $min_liberty $min_text ${design}_${corner}_min] {
    set liberty_file [open $file w]
    puts -nonewline $liberty_file [mend_model $model_text $library]
    close $liberty_file
    puts "views: wrote $file, area [format %.0f $outline_area] um2"
}
file delete $liberty.raw

