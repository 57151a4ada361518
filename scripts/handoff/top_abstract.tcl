set database $env(HANDOFF_DB)
set abstract $env(HANDOFF_LEF)
if {![file readable $database]} {
    puts "top abstract: no routed database $database"
    exit 1
}
uplevel #0 [list source $env(FLOW_DIR)/settings.tcl]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set level [$block getName]

# the L as its bounding box less the framer's notch
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $micron}]
set die_y [expr {[$die yMax] / $micron}]
if {abs($die_x - $die_width) > 0.005 || abs($die_y - $die_height) > 0.005} {
    puts "top abstract: die $die_x x $die_y is not the outline $die_width x $die_height"
    exit 1
}
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set l_boxes [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]

# every TopMetal2 shape must be a supply pin, since that layer is left open
# for the chip's grid and its wires
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set stray 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin layer x0 y0 x1 y1
                if {$layer eq "TopMetal2" && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr stray
            }
        }
    }
}
if {$stray} {
    puts "top abstract: $stray TopMetal2 shapes are not supply pins"
    exit 1
}

write_abstract_lef -bloat_occupied_layers $abstract

# obstructions: the L on every layer up to TopMetal1, none in the notch and
# none on TopMetal2, and an overlap shape of the L for the chip's placer
set obstructions "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 OVERLAP} {
    append obstructions "    LAYER $layer ;\n"
    foreach box $l_boxes {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$box]
    }
}
append obstructions "  END\n"
set handle [open $abstract]
set text [read $handle]
close $handle
if {![regsub "\n  OBS\n.*?\n  END\n" $text "\n$obstructions" text]} {
    puts "top abstract: no obstructions found in the written abstract"
    exit 1
}
set handle [open $abstract w]
puts -nonewline $handle $text
close $handle
puts "top abstract: $abstract"

# read back: the outline, every port as a pin, and nothing in the notch
read_lef $abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "top abstract: $abstract holds no macro $level"
    exit 1
}
set problems {}
if {abs([$master getWidth] / $micron - $die_width) > 0.005 || abs([$master getHeight] / $micron - $die_height) > 0.005} {
    lappend problems "size [expr {[$master getWidth] / $micron}] x [expr {[$master getHeight] / $micron}]"
}
set notch [list [expr {round($notch_x * $micron)}] [expr {round($notch_y * $micron)}] [$die xMax] [$die yMax]]
# a pin may not even touch the notch's edges, an obstruction may end on them
proc touches_notch {box} {
    lassign $::notch x0 y0 x1 y1
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}
proc enters_notch {box} {
    lassign $::notch x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set ports [llength [$block getBTerms]]
if {[llength [$master getMTerms]] != $ports} {
    lappend problems "[llength [$master getMTerms]] pins for $ports ports"
}
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            if {[touches_notch $box]} {
                lappend problems "pin [$mterm getName] at the notch"
            }
        }
    }
    if {!$shapes} {
        lappend problems "pin [$mterm getName] without a shape"
    }
}
set overlap 0.0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[enters_notch $box]} {
        lappend problems "obstruction on $layer in the notch"
    }
    if {$layer eq "OVERLAP"} {
        set overlap [expr {$overlap + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $micron / $micron}]
    }
}
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
if {abs($overlap - $l_area) > 1.0} {
    lappend problems [format "overlap shape of %.0f um2 for an L of %.0f um2" $overlap $l_area]
}
if {[llength $problems]} {
    puts "top abstract: FAIL [llength $problems] problems: [lrange $problems 0 9]"
    exit 1
}
puts [format "top abstract: %s, %.2f x %.2f um, L of %.3f mm2, %d pins, notch %.2f x %.2f um clear" \
    $abstract $die_width $die_height [expr {$l_area / 1e6}] $ports $notch_width $notch_height]
