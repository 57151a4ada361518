set failures {}
set lines {}

proc note {text} {
    puts $text
    lappend ::lines $text
}

proc fail {text} {
    lappend ::failures $text
}

proc finish {} {
    note ""
    foreach text $::failures {
        note "FAIL $text"
    }
    set count [llength $::failures]
    if {$count} {
        set verdict "FAIL, $count [expr {$count == 1 ? "problem" : "problems"}]"
    } else {
        set verdict pass
    }
    note "channels: $::headline$verdict"
    if {[info exists ::report_file]} {
        file mkdir [file dirname $::report_file]
        set handle [open $::report_file w]
        puts $handle [join $::lines \n]
        close $handle
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}
set headline ""

# inputs
foreach {variable name} {
    CHANNELS_REPORT report_file
    CHANNELS_ODB layout_file
    CHANNELS_SETTINGS settings_file
    CHANNELS_ROUTE_LOG route_log
    CHANNELS_CONGESTION congestion_file
    CHANNELS_BUDGET budget
    CHANNELS_EDGE_MARGIN edge_margin
} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
        continue
    }
    set $name $::env($variable)
}
if {[llength $failures]} {
    finish
}
foreach file [list $layout_file $settings_file] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {![string is double -strict $budget] || ![string is double -strict $edge_margin]} {
    fail "budget '$budget' or edge margin '$edge_margin' is not a number"
}
if {[llength $failures]} {
    finish
}

# the router's own overflow lines, from the tool include: the first group of
# an overflow line is the count, and a clean line stands for none
set overflow_pattern [expr {[info exists ::env(CHANNELS_OVERFLOW_LINE)] ? $::env(CHANNELS_OVERFLOW_LINE) : ""}]
set clean_pattern [expr {[info exists ::env(CHANNELS_CLEAN_LINE)] ? $::env(CHANNELS_CLEAN_LINE) : ""}]

source $settings_file
read_db $layout_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# die and notch
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# the notch is the routing obstruction at the die's north-east corner
set notch ""
foreach obstruction [$block getObstructions] {
    set box [box_of [$obstruction getBBox]]
    if {[lindex $box 2] == $die_x1 && [lindex $box 3] == $die_y1 && [lindex $box 0] > $die_x0} {
        set notch $box
    }
}

# signal layers that a cut counts: vertical ones across an east-west line,
# horizontal ones across a north-south line
lassign [split $signal_layers -] bottom_name top_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set crossing_layers {VERTICAL {} HORIZONTAL {}}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} continue
    dict lappend crossing_layers [$layer getDirection] [$layer getName]
}

# partitions, 2x2
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        dict set partitions [$inst getName] [box_of [$inst getBBox]]
    }
}
set partition_slots {}
if {[dict size $partitions] == 4} {
    set floors [lsort -unique -integer [lmap {name box} $partitions {lindex $box 1}]]
    set wests [lsort -unique -integer [lmap {name box} $partitions {lindex $box 0}]]
    if {[llength $floors] == 2 && [llength $wests] == 2} {
        dict for {name box} $partitions {
            set row [expr {[lindex $box 1] == [lindex $floors 0] ? "lower" : "upper"}]
            set side [expr {[lindex $box 0] == [lindex $wests 0] ? "west" : "east"}]
            dict set partition_slots "$row $side" $name
        }
    }
}
if {[dict size $partition_slots] != 4} {
    fail "expected four $partition_master partitions in a 2x2 block, found [dict keys $partitions]"
}

proc partition {slot} {
    dict get $::partitions [dict get $::partition_slots $slot]
}

# bank columns, by overlap in x, from the west
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $bank_masters} {
        lappend banks [list [box_of [$inst getBBox]] [$inst getOrient]]
    }
}
set columns {}
foreach bank [lsort -integer -index {0 0} $banks] {
    lassign [lindex $bank 0] x0 y0 x1 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
        lset columns end 2 end+1 $bank
    } else {
        lappend columns [list $x0 $x1 [list $bank]]
    }
}
set column_names {}
foreach column $columns letter {A B C D E F G H} {
    if {$column eq ""} break
    lappend column_names $letter
}

# the spine is the widest gap between neighbouring columns
set spine ""
set widest 0
for {set index 0} {$index + 1 < [llength $columns]} {incr index} {
    set gap [expr {[lindex $columns $index+1 0] - [lindex $columns $index 1]}]
    if {$gap > $widest} {
        set widest $gap
        set spine $index
    }
}
if {$spine eq ""} {
    fail "expected at least two bank columns, found [llength $columns]"
}

# the banks of a column from the south, with the pin channels (an MX bank
# under an R0 bank faces it) and the gaps between the rows of pairs
proc column_gaps {column} {
    set channels {}
    set row_gaps {}
    set stack [lsort -integer -index {0 1} [lindex $column 2]]
    for {set index 0} {$index + 1 < [llength $stack]} {incr index} {
        lassign [lindex $stack $index] lower lower_orient
        lassign [lindex $stack $index+1] upper upper_orient
        set gap [list [lindex $lower 3] [lindex $upper 1]]
        if {$lower_orient eq "MX" && $upper_orient eq "R0"} {
            lappend channels $gap
        } else {
            lappend row_gaps $gap
        }
    }
    list $channels $row_gaps
}

proc column_extent {column} {
    set boxes [lmap bank [lindex $column 2] {lindex $bank 0}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# cuts
# A cut is a line across a channel, with the span between the channel's
# walls. A line cut stands at a fixed place: the top of the banks, between
# the bank rows or the spine's edge. A channel cut is scanned along the
# channel's stretch and reported at its fullest line.
# An east-west line (axis y) is crossed by vertical wires, a north-south
# line (axis x) by horizontal ones. The window is the part of the channel
# whose power grid and obstructions take tracks from the cut.
set cuts {}

proc add_cut {name axis low high from to window} {
    lappend ::cuts [dict create name $name axis $axis low $low high $high from $from to $to window $window]
}

proc line_cut {name axis position low high channel} {
    add_cut $name $axis $low $high $position $position $channel
}

proc channel_cut {name axis low high from to} {
    if {$axis eq "y"} {
        set window [list $low $from $high $to]
    } else {
        set window [list $from $low $to $high]
    }
    add_cut $name $axis $low $high $from $to $window
}

proc missing {name reason} {
    lappend ::cuts [dict create name $name missing $reason]
}

if {$spine ne ""} {
    set west_column [lindex $columns $spine]
    set east_column [lindex $columns $spine+1]
    set spine_x0 [lindex $west_column 1]
    set spine_x1 [lindex $east_column 0]
    lassign [column_gaps $west_column] pair_channels row_gaps
    lassign [column_extent $west_column] west_y0 west_y1
    lassign [column_extent $east_column] east_y0 east_y1
    set top [expr {min($west_y1, $east_y1)}]
    set spine_box [list $spine_x0 [expr {max($west_y0, $east_y0)}] $spine_x1 $top]
    line_cut "spine, at the top of the banks" y $top $spine_x0 $spine_x1 $spine_box
    if {[llength $row_gaps] == 1} {
        lassign [lindex $row_gaps 0] gap_y0 gap_y1
        line_cut "spine, between the bank rows" y [expr {($gap_y0 + $gap_y1) / 2}] $spine_x0 $spine_x1 $spine_box
    } else {
        missing "spine, between the bank rows" "column [lindex $column_names $spine] has [llength $row_gaps] gaps between rows of pairs, expected 1"
    }
    set letter [lindex $column_names $spine]
    if {[llength $pair_channels] == 2} {
        foreach channel $pair_channels row {lower upper} {
            lassign $channel channel_y0 channel_y1
            line_cut "pair channel in column $letter at the spine, $row row" x $spine_x0 $channel_y0 $channel_y1 \
                [list [lindex $west_column 0] $channel_y0 $spine_x0 $channel_y1]
        }
    } else {
        missing "pair channels in column $letter at the spine" "[llength $pair_channels] pin channels, expected 2"
    }
    for {set index 0} {$index + 1 < [llength $columns]} {incr index} {
        if {$index == $spine} continue
        set west [lindex $columns $index]
        set east [lindex $columns $index+1]
        lassign [column_extent $west] west_y0 west_y1
        lassign [column_extent $east] east_y0 east_y1
        channel_cut "between bank columns [lindex $column_names $index] and [lindex $column_names $index+1]" y \
            [lindex $west 1] [lindex $east 0] [expr {max($west_y0, $east_y0)}] [expr {min($west_y1, $east_y1)}]
    }
} else {
    foreach name {"spine, at the top of the banks" "spine, between the bank rows" "pair channels at the spine" "between bank columns"} {
        missing $name "no spine between bank columns"
    }
}

if {[dict size $partition_slots] == 4} {
    lassign [partition "lower west"] lower_west_x0 lower_west_y0 lower_west_x1 lower_west_y1
    lassign [partition "upper west"] upper_west_x0 upper_west_y0 upper_west_x1 upper_west_y1
    lassign [partition "lower east"] lower_east_x0 lower_east_y0 lower_east_x1 lower_east_y1
    lassign [partition "upper east"] upper_east_x0 upper_east_y0 upper_east_x1 upper_east_y1

    # the west channel reaches the die edge, where the router also runs
    channel_cut "west channel, beside [dict get $partition_slots {lower west}]" y \
        $die_x0 $lower_west_x0 $lower_west_y0 $lower_west_y1
    channel_cut "west channel, beside [dict get $partition_slots {upper west}]" y \
        $die_x0 $upper_west_x0 $upper_west_y0 $upper_west_y1

    # the pocket has both walls only above the notch's floor
    set name "pocket, beside [dict get $partition_slots {lower east}]"
    if {$notch eq ""} {
        missing $name "no routing obstruction at the die's north-east corner"
    } else {
        lassign $notch notch_x0 notch_y0
        set from [expr {max($lower_east_y0, $notch_y0)}]
        if {$notch_x0 > $lower_east_x1 && $from < $lower_east_y1} {
            channel_cut $name y $lower_east_x1 $notch_x0 $from $lower_east_y1
        } else {
            missing $name "the notch does not face [dict get $partition_slots {lower east}]"
        }
    }

    # the hub strip runs from the banks' top up to the partition
    set name "hub strip, under [dict get $partition_slots {lower east}]"
    set floor ""
    foreach bank $banks {
        lassign [lindex $bank 0] x0 y0 x1 y1
        if {$x1 > $lower_east_x0 && $x0 < $lower_east_x1 && $y1 <= $lower_east_y0} {
            set floor [expr {$floor eq "" ? $y1 : max($floor, $y1)}]
        }
    }
    if {$floor eq ""} {
        missing $name "no bank under [dict get $partition_slots {lower east}]"
    } else {
        channel_cut $name x $floor $lower_east_y0 $lower_east_x0 $lower_east_x1
    }

    set name "between the partition columns"
    if {$lower_east_x0 > $lower_west_x1} {
        channel_cut $name y $lower_west_x1 $lower_east_x0 \
            [expr {min($lower_west_y0, $lower_east_y0)}] [expr {max($upper_west_y1, $upper_east_y1)}]
    } else {
        missing $name "the partition columns touch"
    }
} else {
    foreach name {"west channel" "pocket" "hub strip" "between the partition columns"} {
        missing $name "no 2x2 block of partitions"
    }
}

# power grid and obstructions, as boxes with the direction that they run
# A via stack under a strap takes the strap's direction, so that the stacks
# under TopMetal1 straps along a north-south channel take its tracks, and
# those under straps across an east-west channel do not. Obstructions take
# tracks in both directions.
proc direction_of {box} {
    lassign $box x0 y0 x1 y1
    expr {$y1 - $y0 > $x1 - $x0 ? "VERTICAL" : "HORIZONTAL"}
}

set blockers {}
set bucket [expr {100 * $dbu}]
set stripes {}
set stripe_index {}
set vias {}
set pads {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set shape [box_of $box]
                set layer [[$box getTechLayer] getName]
                set direction [direction_of $shape]
                if {[$box getWireShapeType] ne "STRIPE"} {
                    lappend pads [list $layer $shape]
                    continue
                }
                dict lappend blockers $layer [list $shape $direction]
                lappend stripes [list $shape $direction]
                lassign $shape x0 y0 x1 y1
                for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
                    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
                        dict lappend stripe_index "$layer $column $row" [expr {[llength $stripes] - 1}]
                    }
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] via_x via_y
            set shapes {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getRoutingLevel] [$layer getName] [list \
                    [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                    [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]]
            }
            dict lappend vias "$via_x $via_y" {*}$shapes
        }
    }
}
set stacks {}
dict for {place shapes} $vias {
    lassign $place via_x via_y
    lassign [lindex [lsort -integer -decreasing -index 0 $shapes] 0] level top_layer
    set direction ""
    set key "$top_layer [expr {$via_x / $bucket}] [expr {$via_y / $bucket}]"
    if {[dict exists $stripe_index $key]} {
        foreach index [dict get $stripe_index $key] {
            lassign [lindex $stripes $index] box stripe_direction
            lassign $box x0 y0 x1 y1
            if {$via_x >= $x0 && $via_x <= $x1 && $via_y >= $y0 && $via_y <= $y1} {
                set direction $stripe_direction
                break
            }
        }
    }
    if {$direction eq ""} continue
    dict set stacks $place $direction
    foreach shape $shapes {
        lassign $shape level layer box
        dict lappend blockers $layer [list $box $direction]
    }
}

# a pad is a wire centred on a via stack and runs the stack's way, and
# rails and other wires run their own way
foreach pad $pads {
    lassign $pad layer box
    lassign $box x0 y0 x1 y1
    set place "[expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
    if {[dict exists $stacks $place]} {
        dict lappend blockers $layer [list $box [dict get $stacks $place]]
    } else {
        dict lappend blockers $layer [list $box [direction_of $box]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blockers [[$box getTechLayer] getName] [list [box_of $box] BOTH]
}

# tracks of a layer across a cut: the track grid within the span, less the
# edge margins and less every track that a blocker running along the
# crossing wires in the cut's window comes closer to than the layer's
# spacing
proc layer_tracks {cut layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "[dict get $cut name]: $layer_name has no track grid"
        return 0
    }
    set axis [dict get $cut axis]
    set margin [expr {round($::edge_margin * $::dbu)}]
    set low [expr {[dict get $cut low] + $margin}]
    set high [expr {[dict get $cut high] - $margin}]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    lassign [dict get $cut window] window_x0 window_y0 window_x1 window_y1
    set positions {}
    if {$axis eq "y"} {
        set patterns [$grid getNumGridPatternsX]
    } else {
        set patterns [$grid getNumGridPatternsY]
    }
    for {set index 0} {$index < $patterns} {incr index} {
        if {$axis eq "y"} {
            lassign [$grid getGridPatternX $index] origin count step
        } else {
            lassign [$grid getGridPatternY $index] origin count step
        }
        set first [expr {max(0, int(ceil(($low - $origin) / double($step))))}]
        set last [expr {min($count - 1, int(floor(($high - $origin) / double($step))))}]
        for {set track $first} {$track <= $last} {incr track} {
            dict set positions [expr {$origin + $track * $step}] 1
        }
    }
    set blocked {}
    set along [expr {$axis eq "y" ? "VERTICAL" : "HORIZONTAL"}]
    foreach blocker [expr {[dict exists $::blockers $layer_name] ? [dict get $::blockers $layer_name] : {}}] {
        lassign $blocker box direction
        if {$direction ne $along && $direction ne "BOTH"} continue
        lassign $box x0 y0 x1 y1
        if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} continue
        if {$axis eq "y"} {
            set from [expr {$x0 - $clearance}]
            set to [expr {$x1 + $clearance}]
        } else {
            set from [expr {$y0 - $clearance}]
            set to [expr {$y1 + $clearance}]
        }
        lappend blocked [list $from $to]
    }
    set free 0
    foreach position [dict keys $positions] {
        set open 1
        foreach interval $blocked {
            if {$position > [lindex $interval 0] && $position < [lindex $interval 1]} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return $free
}

# tracks that one wire of a net takes on a layer: its own, and on each side
# every track whose wire would stand closer than the net's rule allows
set weights {}
proc net_weight {net layer_name} {
    set rule [$net getNonDefaultRule]
    set key "$rule $layer_name"
    if {[dict exists $::weights $key]} {
        return [dict get $::weights $key]
    }
    set layer [$::tech findLayer $layer_name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            if {[$layer_rule getWidth] > 0} {
                set width [$layer_rule getWidth]
            }
            if {[$layer_rule getSpacing] > 0} {
                set spacing [$layer_rule getSpacing]
            }
        }
    }
    set clearance [expr {$width / 2.0 + $spacing + [$layer getWidth] / 2.0}]
    set side [expr {int(ceil($clearance / double([$layer getPitch]))) - 1}]
    set weight [expr {1 + 2 * max(0, $side)}]
    dict set ::weights $key $weight
    return $weight
}

# crossings
# A wire segment crosses a cut when it runs across the line (longer across
# it than along it), its middle lies within the span and its ends lie on
# both sides of the line. Vias never cross. A net counts once per cut.
set scan {}
foreach cut $cuts {
    if {![dict exists $cut missing]} {
        lappend scan [list [dict get $cut name] [dict get $cut axis] [dict get $cut low] [dict get $cut high] \
            [dict get $cut from] [dict get $cut to]]
    }
}
set crossings {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lassign [box_of [$wire getBBox]] net_x0 net_y0 net_x1 net_y1
    set near {}
    foreach entry $scan {
        lassign $entry name axis low high from to
        if {$axis eq "y"} {
            set hit [expr {$net_y1 > $from && $net_y0 < $to && $net_x1 >= $low && $net_x0 <= $high}]
        } else {
            set hit [expr {$net_x1 > $from && $net_x0 < $to && $net_y1 >= $low && $net_y0 <= $high}]
        }
        if {$hit} {
            lappend near $entry
        }
    }
    if {![llength $near]} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach entry $near {
            lassign $entry name axis low high from to
            if {$axis eq "y"} {
                if {$y1 - $y0 <= $x1 - $x0} continue
                set middle [expr {($x0 + $x1) / 2}]
                set start $y0
                set end $y1
            } else {
                if {$x1 - $x0 <= $y1 - $y0} continue
                set middle [expr {($y0 + $y1) / 2}]
                set start $x0
                set end $x1
            }
            if {$middle < $low || $middle > $high || $end <= $from || $start >= $to} continue
            set segment [list $start $end [[$shape getTechLayer] getName]]
            dict update crossings $name nets {
                dict lappend nets $net $segment
            }
        }
    }
}

# the fullest line of a cut: every net's extent across the stretch as a
# union of intervals, swept for the largest count of tracks taken
proc fullest_line {cut nets} {
    set from [dict get $cut from]
    set to [dict get $cut to]
    if {$from == $to} {
        return $from
    }
    set events {}
    dict for {net segments} $nets {
        set weight 1
        foreach segment $segments {
            set weight [expr {max($weight, [net_weight $net [lindex $segment 2]])}]
        }
        set start ""
        foreach segment [lsort -integer -index 0 $segments] {
            lassign $segment low high
            if {$start ne "" && $low <= $end} {
                set end [expr {max($end, $high)}]
                continue
            }
            if {$start ne ""} {
                lappend events [list $start $weight] [list $end [expr {-$weight}]]
            }
            set start $low
            set end $high
        }
        lappend events [list $start $weight] [list $end [expr {-$weight}]]
    }
    set events [lsort -integer -index 0 $events]
    set best -1
    set line [expr {($from + $to) / 2.0}]
    set level 0
    set count [llength $events]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $events $index] position change
        incr level $change
        if {$index + 1 < $count && [lindex $events $index+1 0] == $position} continue
        set next [expr {$index + 1 < $count ? [lindex $events $index+1 0] : $position}]
        set low [expr {max($position, $from)}]
        set high [expr {min($next, $to)}]
        if {$high <= $low} continue
        if {$level > $best} {
            set best $level
            set line [expr {($low + $high) / 2.0}]
        }
    }
    return $line
}

# report
note [format "Channel cuts of %s, budget %s%% of the tracks" $layout_file $budget]
note ""
note [format "%-48s %10s %7s %6s %7s  %s" cut "width um" tracks nets "use %" verdict]
set details {}
set over 0
foreach cut $cuts {
    set name [dict get $cut name]
    if {[dict exists $cut missing]} {
        note [format "%-48s %10s %7s %6s %7s  %s" $name - - - - "NOT FOUND"]
        fail "$name: not found, [dict get $cut missing]"
        continue
    }
    set axis [dict get $cut axis]
    set layers [dict get $crossing_layers [expr {$axis eq "y" ? "VERTICAL" : "HORIZONTAL"}]]
    set nets [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : {}}]
    set line [fullest_line $cut $nets]

    set tracks 0
    set layer_tracks {}
    foreach layer $layers {
        set count [layer_tracks $cut $layer]
        dict set layer_tracks $layer $count
        incr tracks $count
    }

    set crossing 0
    set taken 0
    set layer_nets {}
    set ruled {}
    dict for {net segments} $nets {
        set weight 0
        set seen {}
        foreach segment $segments {
            lassign $segment start end layer
            if {$start >= $line || $end <= $line} continue
            set weight [expr {max($weight, [net_weight $net $layer])}]
            if {$layer ni $seen} {
                lappend seen $layer
                dict incr layer_nets $layer
            }
        }
        if {!$weight} continue
        incr crossing
        incr taken $weight
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend ruled [$net getName]
        }
    }

    if {$tracks > 0} {
        set use [expr {100.0 * $taken / $tracks}]
        set use_text [format %.1f $use]
    } else {
        set use [expr {$taken > 0 ? 1e9 : 0.0}]
        set use_text [expr {$taken > 0 ? "no track" : "0.0"}]
    }
    set verdict [expr {$use > $budget ? "OVER" : "pass"}]
    if {$use > $budget} {
        incr over
        fail "$name: $taken tracks taken of $tracks ($use_text%), over $budget%"
    }
    set width [um [expr {[dict get $cut high] - [dict get $cut low]}]]
    note [format "%-48s %10s %7d %6d %7s  %s" $name $width $tracks $crossing $use_text $verdict]

    set position [format %.2f [expr {$line / double($dbu)}]]
    set span "[um [dict get $cut low]] to [um [dict get $cut high]]"
    if {$axis eq "y"} {
        set where "y = $position, x $span"
    } else {
        set where "x = $position, y $span"
    }
    if {[dict get $cut from] != [dict get $cut to]} {
        append where ", fullest of $axis [um [dict get $cut from]] to [um [dict get $cut to]]"
    }
    lassign [dict get $cut window] window_x0 window_y0 window_x1 window_y1
    lappend details "" $name \
        [format "  %-14s %s" line $where] \
        [format "  %-14s x [um $window_x0] to [um $window_x1], y [um $window_y0] to [um $window_y1]" "tracks over"]
    foreach layer [lsort [dict keys [dict merge $layer_tracks $layer_nets]]] {
        set count [expr {[dict exists $layer_nets $layer] ? [dict get $layer_nets $layer] : 0}]
        if {[dict exists $layer_tracks $layer]} {
            lappend details [format "  %-14s nets %5d, tracks %5d" $layer $count [dict get $layer_tracks $layer]]
        } else {
            lappend details [format "  %-14s nets %5d, against the layer's direction" $layer $count]
        }
    }
    lappend details [format "  %-14s %d" "tracks taken" $taken]
    if {[llength $ruled]} {
        lappend details [format "  %-14s %s" "non-default" [join [lsort $ruled] { }]]
    }
}
foreach text $details {
    note $text
}

# global route
# The route log gives the router's own count of gcell edges with more wires
# than free tracks. The congestion report lists the gcells over the capacity
# left after the layers' reserve, and stands in for the log only where the
# log has no figure, so that reserve then counts as overflow.
set overflow ""
set source ""
if {![file readable $route_log]} {
    note "route log $route_log: missing"
} elseif {$overflow_pattern eq "" || $clean_pattern eq ""} {
    note "route log $route_log: no overflow line pattern from the tool include"
} else {
    set handle [open $route_log]
    foreach text [split [read $handle] \n] {
        if {[regexp -- $overflow_pattern $text -> count]} {
            set overflow $count
            set source "route log, last global route: [string trim $text]"
        } elseif {[regexp -- $clean_pattern $text]} {
            set overflow 0
            set source "route log, last global route: [string trim $text]"
        }
    }
    close $handle
    if {$overflow eq ""} {
        note "route log $route_log: no overflow figure"
    }
}

set congested ""
if {![file readable $congestion_file]} {
    note "congestion report $congestion_file: missing"
} else {
    set handle [open $congestion_file]
    set entries {}
    set unread 0
    foreach text [split [read $handle] \n] {
        if {[regexp {^violation type: (\w+) congestion$} $text -> direction]} {
            lappend entries [dict create direction $direction]
        } elseif {[regexp {^\s+srcs: } $text] && [llength $entries]} {
            continue
        } elseif {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $text -> capacity usage excess] && [llength $entries]} {
            lset entries end [dict merge [lindex $entries end] [dict create capacity $capacity usage $usage excess $excess]]
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer } $text -> x0 y0 x1 y1] && [llength $entries]} {
            lset entries end [dict merge [lindex $entries end] [dict create box [list $x0 $y0 $x1 $y1]]]
        } elseif {[string trim $text] ne ""} {
            incr unread
        }
    }
    close $handle
    set incomplete [lsearch -all -not [lmap entry $entries {expr {[dict exists $entry excess] && [dict exists $entry box]}}] 1]
    if {$unread || [llength $incomplete]} {
        note "congestion report $congestion_file: $unread lines not understood, [llength $incomplete] entries incomplete"
    } else {
        set congested [llength $entries]
        set over_capacity [llength [lsearch -all [lmap entry $entries {expr {[dict get $entry usage] > [dict get $entry capacity]}}] 1]]
        if {$overflow eq ""} {
            set overflow $over_capacity
            set source "congestion report, gcells with more usage than capacity"
        }
    }
}

note ""
if {$overflow eq ""} {
    note "global route overflow: unknown"
    fail "global route: neither the route log nor the congestion report gives the overflow"
} else {
    note "global route overflow: $overflow ($source)"
    if {$overflow != 0} {
        fail "global route: overflow $overflow"
    }
}
if {$congested ne ""} {
    note "gcells over the adjusted capacity: $congested in the congestion report"
    foreach entry [lrange [lsort -integer -decreasing -index 1 [lmap entry $entries {
        list [dict get $entry box] [dict get $entry excess] [dict get $entry capacity] [dict get $entry usage] [dict get $entry direction]
    }]] 0 4] {
        lassign $entry box excess capacity usage direction
        note [format "  %s, %s to %s um: usage %d, capacity %d" [string tolower $direction] \
            "([lindex $box 0], [lindex $box 1])" "([lindex $box 2], [lindex $box 3])" $usage $capacity]
    }
}

set headline "[expr {[llength $scan] - $over}] of [llength $cuts] cuts within $budget%, overflow [expr {$overflow eq "" ? "unknown" : $overflow}], "
finish
