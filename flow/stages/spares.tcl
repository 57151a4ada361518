set spare_prefix spare_

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc cut_intervals {intervals x0 x1} {
    set kept {}
    foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $interval
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

# the level's standard-cell area: its rows less macros and hard placement
# blockages (the notch among them), as boxes in database units, and less
# the placement regions where only their own cells go; rows under a soft
# blockage still take the repairs' cells
proc standard_cell_area {{with_regions 1}} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend obstacles [box_corners [$blockage getBBox]]
    }
    if {!$with_regions} {
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                lappend obstacles [box_corners $box]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [box_corners [$inst getBBox]]
        }
    }
    set area {}
    foreach row [$block getRows] {
        lassign [box_corners [$row getBBox]] x0 y0 x1 y1
        set pieces [list [list $x0 $x1]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 > $y0 && $oy0 < $y1} {
                set pieces [cut_intervals $pieces $ox0 $ox1]
            }
        }
        foreach piece $pieces {
            lappend area [list [lindex $piece 0] $y0 [lindex $piece 1] $y1]
        }
    }
    return $area
}

proc area_sum {area} {
    set sum 0.0
    foreach box $area {
        lassign $box x0 y0 x1 y1
        set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $sum
}

proc clip_area {area x0 y0 x1 y1} {
    set clipped {}
    foreach box $area {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($bx0, $x0)}]
        set cy0 [expr {max($by0, $y0)}]
        set cx1 [expr {min($bx1, $x1)}]
        set cy1 [expr {min($by1, $y1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            lappend clipped [list $cx0 $cy0 $cx1 $cy1]
        }
    }
    return $clipped
}

# points of the area farther than radius from every group box, at most one
# a line; each area box is tested along its lower edge, middle and upper
# edge, so a point between them may lie up to a quarter of a row farther
proc uncovered_points {area groups radius} {
    set found {}
    foreach box $area {
        lassign $box x0 y0 x1 y1
        foreach y [list $y0 [expr {($y0 + $y1) / 2.0}] $y1] {
            set spans {}
            foreach group $groups {
                lassign $group gx0 gy0 gx1 gy1
                set dy [expr {max(0, $gy0 - $y, $y - $gy1)}]
                if {$dy > $radius} {
                    continue
                }
                set half [expr {sqrt($radius * $radius - $dy * $dy)}]
                lappend spans [list [expr {$gx0 - $half}] [expr {$gx1 + $half}]]
            }
            set reach $x0
            foreach span [lsort -real -index 0 $spans] {
                lassign $span a b
                if {$a > $reach} {
                    break
                }
                set reach [expr {max($reach, $b)}]
            }
            if {$reach < $x1} {
                lappend found [list $reach $y]
            }
        }
    }
    return $found
}

proc outside_boxes {area boxes} {
    set kept {}
    foreach piece $area {
        lassign $piece x0 y0 x1 y1
        set spans [list [list $x0 $x1]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y0 && $by0 < $y1} {
                set spans [cut_intervals $spans $bx0 $bx1]
            }
        }
        foreach span $spans {
            lappend kept [list [lindex $span 0] $y0 [lindex $span 1] $y1]
        }
    }
    return $kept
}

# pin channels between facing macros of spare_channel_masters: a macro with
# its pins up (MX) and the nearest one above it in the same column with its
# pins down (R0)
proc pin_channels {} {
    if {![info exists ::spare_channel_masters]} {
        return {}
    }
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::spare_channel_masters} continue
        set inst
    }]
    set channels {}
    foreach lower $macros {
        if {[$lower getOrient] ne "MX"} continue
        lassign [box_corners [$lower getBBox]] x0 y0 x1 y1
        set top ""
        foreach upper $macros {
            lassign [box_corners [$upper getBBox]] u0 v0 u1 v1
            if {[$upper getOrient] ne "R0" || $u0 != $x0 || $v0 < $y1} continue
            if {$top eq "" || $v0 < $top} {
                set top $v0
            }
        }
        if {$top ne ""} {
            lappend channels [list $x0 $y1 $x1 $top]
        }
    }
    lsort -integer -index 0 [lsort -integer -index 1 $channels]
}

# the rows at each channel height across the whole level, gaps between
# columns and the spine included, which hold no group but the channels' own
proc channel_bands {channels x0 x1} {
    set bands {}
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        dict set bands [list $x0 $cy0 $x1 $cy1] 1
    }
    dict keys $bands
}

# boxes of the level where no group may stand, in database units
proc quiet_boxes {} {
    if {![info exists ::spare_quiet_boxes]} {
        return {}
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap box $::spare_quiet_boxes {
        lmap value $box {expr {round($value * $micron)}}
    }
}

# the ends of a channel that face another channel of its row farther than
# spare_channel_open_end away, such as across the spine; the core edge
# beyond the outer channels counts as no open end
proc channel_open_ends {channel channels} {
    if {![info exists ::spare_channel_open_end]} {
        return {}
    }
    set reach [expr {$::spare_channel_open_end * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    lassign $channel cx0 cy0 cx1 cy1
    set west ""
    set east ""
    foreach other $channels {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 != $cy0 || $other eq $channel} continue
        if {$ox1 <= $cx0 && ($west eq "" || $cx0 - $ox1 < $west)} {
            set west [expr {$cx0 - $ox1}]
        }
        if {$ox0 >= $cx1 && ($east eq "" || $ox0 - $cx1 < $east)} {
            set east [expr {$ox0 - $cx1}]
        }
    }
    set ends {}
    if {$west ne "" && $west > $reach} {
        lappend ends $cx0
    }
    if {$east ne "" && $east > $reach} {
        lappend ends $cx1
    }
    return $ends
}

# the placement regions inside a channel, each as its box and group, with
# the edge that faces the channel's middle
proc channel_regions {channel} {
    lassign $channel cx0 cy0 cx1 cy1
    set middle [expr {($cy0 + $cy1) / 2.0}]
    set found {}
    foreach region [[ord::get_db_block] getRegions] {
        set groups [$region getGroups]
        foreach box [$region getBoundaries] {
            lassign [box_corners $box] x0 y0 x1 y1
            if {$x0 < $cx0 || $x1 > $cx1 || $y0 < $cy0 || $y1 > $cy1 || ![llength $groups]} continue
            set inner [expr {$y1 <= $middle ? $y1 : $y0}]
            lappend found [list [list $x0 $y0 $x1 $y1] [lindex $groups 0] $inner]
        }
    }
    lsort -integer -index 2 $found
}

proc cut_levels {levels box row_height} {
    lassign $box x0 y0 x1 y1
    dict for {y spans} $levels {
        if {$y + $row_height > $y0 && $y < $y1} {
            dict set levels $y [cut_intervals $spans $x0 $x1]
        }
    }
    return $levels
}

# the free spans of each row height, and those of a block of rows
proc row_levels {area} {
    set levels {}
    foreach box $area {
        lassign $box x0 y0 x1 y1
        dict lappend levels $y0 [list $x0 $x1]
    }
    return $levels
}

proc common_spans {levels ys} {
    set spans [dict get $levels [lindex $ys 0]]
    foreach y [lrange $ys 1 end] {
        set next {}
        foreach span $spans {
            lassign $span a b
            foreach other [dict get $levels $y] {
                lassign $other c d
                if {max($a, $c) < min($b, $d)} {
                    lappend next [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
                }
            }
        }
        set spans $next
    }
    return $spans
}

# lower-left corner of the free block of rows nearest to a point
proc spare_site {levels row_height site_width origin rows width target} {
    lassign $target tx ty
    set heights [lsort -integer [dict keys $levels]]
    set best {}
    for {set index 0} {$index + $rows <= [llength $heights]} {incr index} {
        set ys [lrange $heights $index [expr {$index + $rows - 1}]]
        if {[lindex $ys end] - [lindex $ys 0] != ($rows - 1) * $row_height} {
            continue
        }
        set y [lindex $ys 0]
        foreach span [common_spans $levels $ys] {
            lassign $span a b
            set x [expr {min(max($tx - $width / 2, $a), $b - $width)}]
            set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
            if {$x + $width > $b} {
                incr x -$site_width
            }
            if {$x < $a || $x + $width > $b} {
                continue
            }
            set distance [expr {hypot($x + $width / 2.0 - $tx, $y + $rows * $row_height / 2.0 - $ty)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no block of $rows rows and $width units free near $target"
    }
    lrange $best 1 2
}

proc spare_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${::spare_prefix}(\[0-9\]+_\[0-9\]+)_\[0-9\]+$" [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

proc group_box {insts} {
    set boxes [lmap inst $insts {box_corners [$inst getBBox]}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# the ties that a group needs for its inputs
proc spare_tie_count {} {
    set low 0
    set high 0
    dict for {name count} $::spare_cells {
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] in $::spare_high_pins} {
                incr high $count
            } else {
                incr low $count
            }
        }
    }
    set fanout $::spare_tie_fanout
    list [expr {($low + $fanout - 1) / $fanout}] [expr {($high + $fanout - 1) / $fanout}]
}

# masters of a group in naming order: the logic, then its low and high ties
proc spare_masters {} {
    set masters {}
    dict for {name count} $::spare_cells {
        lappend masters {*}[lrepeat $count $name]
    }
    lassign [spare_tie_count] low high
    lappend masters {*}[lrepeat $low $::spare_tie_low] {*}[lrepeat $high $::spare_tie_high]
    return $masters
}

# one group, packed into rows at the free place nearest the target, named
# by the row and site of its lower-left corner, held there and kept from
# every repair
proc create_spare_group {levels grid target {member_of ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $grid row_base row_height origin site_width orients

    # widest first, each into the shortest row
    set masters [lmap name [spare_masters] {$db findMaster $name}]
    set packing {}
    foreach master $masters {
        lappend packing [list [llength $packing] [$master getWidth]]
    }
    set rows [lrepeat $::spare_rows {}]
    set lengths [lrepeat $::spare_rows 0]
    foreach entry [lsort -integer -decreasing -index 1 $packing] {
        lassign $entry index width
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lset rows $shortest [concat [lindex $rows $shortest] $index]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + $width}]
    }
    set width [tcl::mathfunc::max {*}$lengths]

    lassign [spare_site $levels $row_height $site_width $origin $::spare_rows $width $target] x0 y0
    set name [format "%s%d_%d" $::spare_prefix [expr {($y0 - $row_base) / $row_height}] [expr {($x0 - $origin) / $site_width}]]
    set cells {}
    foreach master $masters {
        lappend cells [odb::dbInst_create $block $master [format "%s_%02d" $name [llength $cells]]]
        if {$member_of ne ""} {
            $member_of addInst [lindex $cells end]
        }
    }

    # ties, each driving at most the library's fanout limit
    set loads {low {} high {}}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            dict lappend loads [expr {[$mterm getName] in $::spare_high_pins ? "high" : "low"}] $iterm
        }
    }
    set ties {low {} high {}}
    foreach inst $cells {
        switch [[$inst getMaster] getName] \
            $::spare_tie_low {dict lappend ties low [$inst findITerm L_LO]} \
            $::spare_tie_high {dict lappend ties high [$inst findITerm L_HI]}
    }
    dict for {level outputs} $ties {
        set pending [dict get $loads $level]
        foreach output $outputs {
            set net [odb::dbNet_create $block "${name}_${level}_[lsearch -exact $outputs $output]"]
            $output connect $net
            foreach iterm [lrange $pending 0 [expr {$::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            set pending [lrange $pending $::spare_tie_fanout end]
            $net setDoNotTouch 1
        }
    }

    set y $y0
    foreach line $rows {
        set x $x0
        foreach index $line {
            set inst [lindex $cells $index]
            $inst setOrient [dict get $orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        incr y $row_height
    }
    list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::spare_rows * $row_height}]
}

# the channels' own groups first, at even steps along each channel, each
# in the rows of the channel's next placement region that face the
# channel's middle and as a member of that region, and one at each open end
# in the channel's upper region; then a group for each tile of the grid
# that holds free rows outside the channel bands, largest first, at the
# point of the tile's rows nearest their centroid, unless spare_skip_covered
# is set and the groups before it already reach the whole tile; a point
# that both leave uncovered gets a group of its own. Neither of the last two
# stands in a channel band or a quiet box. The groups are made once the
# rows, blockages and regions are final and before any placement, so that
# the placer works around them.
proc place_spare_groups {} {
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set radius [expr {$::spare_radius * $micron}]
    set pitch [expr {sqrt(2.0) * ($::spare_radius - $::spare_margin) * $micron}]
    set area [standard_cell_area]
    set free [standard_cell_area 0]
    set levels [row_levels $free]

    set first [lindex [$block getRows] 0]
    set row_height [[$first getSite] getHeight]
    set site_width [[$first getSite] getWidth]
    lassign [$first getOrigin] origin row_base
    set orients {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set origin [expr {min($origin, $row_x)}]
        set row_base [expr {min($row_base, $row_y)}]
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set grid [list $row_base $row_height $origin $site_width $orients]

    set x0 [tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]]
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set lines [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set tile_width [expr {($x1 - $x0) / double($columns)}]
    set tile_height [expr {($y1 - $y0) / double($lines)}]

    set groups {}
    set seated 0
    set channels [pin_channels]
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set middle [expr {($cx0 + $cx1) / 2.0}]
        set regions [channel_regions $channel]
        set region_levels [lmap region $regions {row_levels [clip_area $area {*}[lindex $region 0]]}]
        set seats {}
        for {set seat 0} {$seat < $::spare_channel_groups} {incr seat} {
            lappend seats [expr {$cx0 + ($seat + 0.5) * ($cx1 - $cx0) / double($::spare_channel_groups)}] $seat
        }
        foreach end [channel_open_ends $channel $channels] {
            lappend seats $end [expr {[llength $regions] - 1}]
        }
        foreach {tx seat} $seats {
            if {[llength $regions]} {
                set index [expr {$seat % [llength $regions]}]
                lassign [lindex $regions $index] region_box member_of inner
                set box [create_spare_group [lindex $region_levels $index] $grid [list $tx $inner] $member_of]
                lset region_levels $index [cut_levels [lindex $region_levels $index] $box $row_height]
            } else {
                set box [create_spare_group $levels $grid [list $tx [expr {($cy0 + $cy1) / 2.0}]]]
            }
            set levels [cut_levels $levels $box $row_height]
            lappend groups $box
            incr seated
            lassign $box gx0 gy0 gx1 gy1
            if {$gx0 < $cx0 || $gx1 > $cx1 || $gy0 < $cy0 || $gy1 > $cy1 ||
                min(abs($gx0 - $middle), abs($gx1 - $middle)) < $::spare_channel_clearance * $micron ||
                ($gx0 < $middle && $gx1 > $middle)} {
                error [format "spares: the group for %.2f um of the channel at %.2f %.2f lies outside it or near its middle" \
                    [expr {($tx - $cx0) / $micron}] [expr {$cx0 / double($micron)}] [expr {$cy0 / double($micron)}]]
            }
        }
    }
    set bands [channel_bands $channels $x0 $x1]
    foreach band [concat $bands [quiet_boxes]] {
        set levels [cut_levels $levels $band $row_height]
    }

    set open_area [outside_boxes $free $bands]
    set tiles {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set tx0 [expr {$x0 + $column * $tile_width}]
            set ty0 [expr {$y0 + $line * $tile_height}]
            set part [clip_area $open_area $tx0 $ty0 [expr {$tx0 + $tile_width}] [expr {$ty0 + $tile_height}]]
            if {[llength $part]} {
                lappend tiles [list [area_sum $part] $part 0]
            }
        }
    }

    set targets [lsort -real -decreasing -index 0 $tiles]
    set skipped 0
    while {1} {
        if {![llength $targets]} {
            set missed [lindex [uncovered_points $area $groups $radius] 0]
            if {![llength $missed]} {
                break
            }
            lassign $missed mx my
            set spot [list [expr {$mx - 1}] $my [expr {$mx + 1}] [expr {$my + 1}]]
            lappend targets [list [area_sum [list $spot]] [list $spot] 1]
        }
        set targets [lassign $targets tile]
        lassign $tile size part patch
        if {!$patch && [info exists ::spare_skip_covered] && $::spare_skip_covered &&
            ![llength [uncovered_points $part $groups $radius]]} {
            incr skipped
            continue
        }
        set cx 0.0
        set cy 0.0
        foreach box $part {
            lassign $box bx0 by0 bx1 by1
            set weight [expr {double($bx1 - $bx0) * ($by1 - $by0) / $size}]
            set cx [expr {$cx + $weight * ($bx0 + $bx1) / 2}]
            set cy [expr {$cy + $weight * ($by0 + $by1) / 2}]
        }
        set target {}
        foreach box $part {
            lassign $box bx0 by0 bx1 by1
            set px [expr {min(max($cx, $bx0), $bx1)}]
            set py [expr {min(max($cy, $by0), $by1)}]
            set distance [expr {hypot($px - $cx, $py - $cy)}]
            if {$target eq "" || $distance < [lindex $target 0]} {
                set target [list $distance $px $py]
            }
        }
        set box [create_spare_group $levels $grid [lrange $target 1 2]]
        set levels [cut_levels $levels $box $row_height]
        lappend groups $box
        if {$patch && [llength [uncovered_points $part $groups $radius]]} {
            error [format "spares: no room for a group within %.0f um of %.2f %.2f" \
                $::spare_radius [expr {$cx / $micron}] [expr {$cy / $micron}]]
        }
    }
    global_connect

    set cells 0
    set used 0.0
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            incr cells
            set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    set total [area_sum $area]
    puts [format "spares: %d groups, %d in %d channels, on %d tiles of %.1f um (%d already covered), %d cells, %.0f um2, %.2f%% of %.0f um2 of rows" \
        [llength $groups] $seated [llength $channels] \
        [llength $tiles] [expr {$pitch / $micron}] $skipped $cells [expr {$used / $micron / $micron}] \
        [expr {100 * $used / $total}] [expr {$total / $micron / $micron}]]

    set report [open $::report_dir/spares.rpt w]
    puts $report [format "%-18s %10s %10s %10s %10s" group x0 y0 x1 y1]
    dict for {group insts} [spare_groups] {
        puts $report [format "%-18s %10.2f %10.2f %10.2f %10.2f" $::spare_prefix$group \
            {*}[lmap value [group_box $insts] {expr {$value / double($micron)}}]]
    }
    close $report
}
