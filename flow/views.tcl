# Abstract and netlist views

set design zabrze_scd
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

proc views_fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# Cut holes out of a box, returning rectangles that cover the rest
# The box is swept in x between hole edges. Strips whose free spans match the strip to their left
# extend its rectangles, so an L minus a row of pins stays a short list.
proc rect_difference {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    set clipped {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hx0 [expr {max($hx0, $x0)}]
        set hy0 [expr {max($hy0, $y0)}]
        set hx1 [expr {min($hx1, $x1)}]
        set hy1 [expr {min($hy1, $y1)}]
        if {$hx0 < $hx1 && $hy0 < $hy1} {
            lappend clipped [list $hx0 $hy0 $hx1 $hy1]
            lappend edges $hx0 $hx1
        }
    }
    set edges [lsort -integer -unique $edges]
    set result {}
    set open [dict create]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} {
                lappend covered [list $hy0 $hy1]
            }
        }
        set free {}
        set y $y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $y} {
                lappend free [list $y $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} {
            lappend free [list $y $y1]
        }
        set next [dict create]
        foreach span $free {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend result [list $start [lindex $span 0] $left [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend result [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
    return $result
}

proc rect_area {rects} {
    set area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

proc rects_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Antenna gate and diffusion areas of library pins, keyed by master, pin and kind
proc library_antenna_areas {paths} {
    set areas [dict create]
    foreach path $paths {
        set file [open $path r]
        set macro ""
        set pin ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
                if {![dict exists $areas $macro $pin $kind] || $value > [dict get $areas $macro $pin $kind]} {
                    dict set areas $macro $pin $kind $value
                }
            }
        }
        close $file
    }
    return $areas
}

# Load the final database
if {![file exists $database]} {
    views_fail "database $database does not exist"
}
puts "views: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $views_dir

# Find the notch from the die polygon
# The L has exactly one vertex inside its bounding box, the inner corner of the notch, and the
# notch must be at the north-east corner.
set die [box_rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    lappend corners "$x $y"
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        lappend inner [list $x $y]
    }
}
if {[llength [lsort -unique $inner]] != 1 || "$die_x1 $die_y1" in $corners} {
    views_fail "the die is not an L with its notch at the north-east corner"
}
lassign [lindex $inner 0] notch_x notch_y
set notch [list $notch_x $notch_y $die_x1 $die_y1]
set outline [rect_difference $die [list $notch]]
puts [format "views: die %.2f x %.2f um, notch %.2f x %.2f um at the north-east corner" \
    [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}] \
    [expr {($die_x1 - $notch_x) / double($dbu)}] [expr {($die_y1 - $notch_y) / double($dbu)}]]

# Collect the pin shapes by layer
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] [box_rect $box]
        }
    }
}

# Write the abstract
set lef $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# Replace its obstructions
# The abstract writer covers the whole bounding box on every layer up to TopMetal2. The block
# instead covers the L on Metal1 to TopMetal1, less its own pin shapes, and leaves the notch and
# TopMetal2 free for the chip. The L itself goes on the OVERLAP layer, which is how LEF states a
# rectilinear outline.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
        lappend routing_layers [$layer getName]
    }
}
set obstructions "  OBS\n    LAYER OVERLAP ;\n"
foreach rect $outline {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}
foreach layer $routing_layers {
    set holes [list $notch]
    if {[dict exists $pin_shapes $layer]} {
        lappend holes {*}[dict get $pin_shapes $layer]
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [rect_difference $die $holes] {
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
            {*}[lmap value $rect {expr {$value / double($dbu)}}]]
    }
}
append obstructions "  END\n"
set raw_file [open $lef.raw r]
set text [read $raw_file]
close $raw_file
set start [string first "\n  OBS\n" $text]
set finish [string first "\nEND $design\n" $text]
if {$start < 0 || $finish < $start} {
    views_fail "the abstract has no obstruction section to replace"
}
set text "[string range $text 0 $start]$obstructions[string range $text [expr {$finish + 1}] end]"

# Add the antenna areas that each signal pin reaches inside the block
# The abstract writer gives none, so the chip's antenna check would see a pin with no gate behind
# it. The areas are summed from the kit LEFs over every cell pin on the net. Metal inside the
# block is not counted.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set antenna_areas [library_antenna_areas [list $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]]
set antenna_pins 0
set gate_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {[dict exists $antenna_areas {*}$key GATE]} {
            set gate [expr {$gate + [dict get $antenna_areas {*}$key GATE]}]
        }
        if {[dict exists $antenna_areas {*}$key DIFF]} {
            set diffusion [expr {$diffusion + [dict get $antenna_areas {*}$key DIFF]}]
        }
    }
    set lines ""
    if {$diffusion > 0.0} {
        append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diffusion]
    }
    if {$gate > 0.0} {
        append lines [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;\n" $gate]
        incr gate_pins
    }
    set pin_start [string first "\n  PIN [$bterm getName]\n" $text]
    set use [string first "    USE SIGNAL ;\n" $text $pin_start]
    if {$pin_start < 0 || $use < 0} {
        views_fail "the abstract has no signal pin [$bterm getName]"
    }
    set insert [expr {$use + [string length "    USE SIGNAL ;\n"]}]
    set text "[string range $text 0 [expr {$insert - 1}]]$lines[string range $text $insert end]"
    if {$lines ne ""} {
        incr antenna_pins
    }
}
set lef_file [open $lef w]
puts -nonewline $lef_file $text
close $lef_file
file delete $lef.raw
puts "views: wrote $lef, antenna areas on $antenna_pins signal pins"

# Write the netlist without fill
# Fill and tap cells have no function. Antenna diodes stay, since they are connected.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $views_dir/$design.v
puts "views: wrote $views_dir/$design.v, [expr {[llength $physical_only] ? "without [join $physical_only {, }]" : "no fill cells to leave out"}]"

# Write the netlist with supply connections
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/${design}_pg.v
puts "views: wrote $views_dir/${design}_pg.v with supply connections"

# Read the abstract back
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
    if {[$library getName] eq [file rootname [file tail $lef]]} {
        set master [$library findMaster $design]
    }
}
if {$master eq "" || $master eq "NULL"} {
    views_fail "$lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    views_fail "the abstract is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
    views_fail "the abstract size differs from the die"
}
puts [format "views: abstract of class BLOCK, size %.2f x %.2f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# Check the pins against the ports and edges
set port_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pin_names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$port_names ne $pin_names} {
    views_fail "the abstract pins differ from the ports of the database"
}
set west 0
set south 0
set edge_layers [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [box_rect $box]]
        }
    }
    if {[llength $boxes] == 0} {
        views_fail "pin $name has no shape"
    }
    foreach shape $boxes {
        lassign $shape layer rect
        lassign $rect x0 y0 x1 y1
        if {[rects_overlap $rect $notch] || ($x1 == $notch_x && $y1 > $notch_y) \
            || ($y1 == $notch_y && $x1 > $notch_x) || $x1 == $die_x1 || $y1 == $die_y1} {
            views_fail "pin $name touches the notch, the north edge or the east edge"
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $boxes {
            if {[lindex $shape 0] ne "TopMetal1"} {
                views_fail "supply pin $name has a shape on [lindex $shape 0]"
            }
        }
        lappend supplies $name
        continue
    }
    set edge [expr {[string match s_axis_* $name] ? "west" : "south"}]
    foreach shape $boxes {
        lassign [lindex $shape 1] x0 y0 x1 y1
        if {($edge eq "west" && $x0 != $die_x0) || ($edge eq "south" && $y0 != $die_y0)} {
            views_fail "pin $name is not on the $edge edge"
        }
    }
    incr $edge
    foreach shape $boxes {
        dict set edge_layers $edge [lindex $shape 0] 1
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    views_fail "the abstract has the supply pins [join [lsort $supplies] {, }], not VDD and VSS"
}
set modelled 0
foreach mterm [$master getMTerms] {
    incr modelled [$mterm hasDefaultAntennaModel]
}
if {$modelled != $gate_pins} {
    views_fail "$modelled pins read back with a gate area, $gate_pins were written"
}
puts "views: abstract pins: $west on the west edge ([join [dict keys [dict get $edge_layers west]] {, }]),\
 $south on the south edge ([join [dict keys [dict get $edge_layers south]] {, }]),\
 supplies [join [lsort $supplies] { and }] on TopMetal1, none on the notch edges"

# Check that the obstructions cover the L and nothing else
set outline_area [rect_area $outline]
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [box_rect $box]
    if {[rects_overlap $rect $notch]} {
        views_fail "an obstruction on $layer lies in the notch"
    }
    dict lappend covered $layer $rect
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend covered [[$box getTechLayer] getName] [box_rect $box]
        }
    }
}
foreach layer [list OVERLAP {*}$routing_layers] {
    set area [expr {[dict exists $covered $layer] ? [rect_area [dict get $covered $layer]] : 0.0}]
    if {abs($area - $outline_area) > 1.0} {
        views_fail [format "%s covers %.1f um2 with its pins, the L is %.1f um2" $layer \
            [expr {$area / $dbu / $dbu}] [expr {$outline_area / $dbu / $dbu}]]
    }
}
foreach layer [dict keys $covered] {
    if {$layer ni [list OVERLAP {*}$routing_layers]} {
        views_fail "the abstract has shapes on $layer"
    }
}
puts [format "views: abstract covers the L of %.0f um2 on OVERLAP and %s to %s, with the notch and TopMetal2 free" \
    [expr {$outline_area / $dbu / $dbu}] [lindex $routing_layers 0] [lindex $routing_layers end]]
puts "views: PASS abstract"
