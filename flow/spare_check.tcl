source $env(FLOW_DIR)/spares.tcl

# places of the spare cells in the floorplan's DEF
proc floorplan_spares {} {
    set places {}
    set file [open $::build_dir/2_floorplan.def]
    while {[gets $file line] >= 0} {
        if {[regexp "^\\s*-\\s+($::spare_prefix\\S+)\\s+\\S+\\s+\\+\\s+\\S+\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" $line -> name x y orient]} {
            dict set places $name [list $x $y $orient]
        }
    }
    close $file
    return $places
}

# a spare's nets join it only to the ties of its own group, its logic
# outputs are open, and no tie drives more than the library allows
proc spare_wiring_faults {group insts} {
    set faults {}
    set ties [list $::spare_tie_low $::spare_tie_high]
    foreach inst $insts {
        set tie [expr {[[$inst getMaster] getName] in $ties}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {$tie || [$iterm isInputSignal]} {
                    lappend faults "$pin open"
                }
                continue
            }
            if {[$iterm isOutputSignal] && !$tie} {
                lappend faults "$pin drives [$net getName]"
                continue
            }
            if {[llength [$net getBTerms]]} {
                lappend faults "$pin on [$net getName], which reaches a port"
            }
            set drivers 0
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ni $insts} {
                    lappend faults "$pin on [$net getName], which reaches [$cell getName]"
                }
                if {[$other isOutputSignal]} {
                    incr drivers
                    if {[[$cell getMaster] getName] ni $ties} {
                        lappend faults "$pin on [$net getName], driven by [$cell getName]"
                    }
                }
            }
            if {$drivers != 1} {
                lappend faults "$pin on [$net getName], which has $drivers drivers"
            }
            if {$tie && [llength [$net getITerms]] - 1 > $::spare_tie_fanout} {
                lappend faults "$pin drives [expr {[llength [$net getITerms]] - 1}] inputs"
            }
        }
    }
    lsort -unique $faults
}

proc check_spares {} {
    set block [ord::get_db_block]
    set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set expected [lsort [spare_masters]]
    set groups [spare_groups]
    set places {}
    if {$::stage ne "2_floorplan" && [file exists $::build_dir/2_floorplan.def]} {
        set places [floorplan_spares]
    }

    # contents, places and wiring of each group
    set cells 0
    set used 0.0
    set incomplete {}
    set moved {}
    set faults {}
    set boxes {}
    dict for {group insts} $groups {
        if {[lsort [lmap inst $insts {[$inst getMaster] getName}]] ne $expected} {
            lappend incomplete $group
        }
        foreach inst $insts {
            incr cells
            set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            set place [list {*}[$inst getLocation] [$inst getOrient]]
            if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch] ||
                ([dict size $places] && (![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [lreplace $place 2 2 [def_orient [lindex $place 2]]]))} {
                lappend moved [$inst getName]
            }
        }
        lappend faults {*}[spare_wiring_faults $group $insts]
        lappend boxes [group_box $insts]
    }
    set lost 0
    foreach inst [$block getInsts] {
        incr lost [is_spare $inst]
    }
    incr lost -$cells
    foreach name [dict keys $places] {
        incr lost [expr {[$block findInst $name] eq "NULL"}]
    }
    verdict [expr {[dict size $groups] > 0 && ![llength $incomplete] && $lost == 0}] spare-groups \
        [format "%d groups of %d cells, %d incomplete, %d spares missing or outside a group %s" \
            [dict size $groups] [llength $expected] [llength $incomplete] $lost [lrange $incomplete 0 4]]
    verdict [expr {![llength $moved]}] spare-places \
        "[llength $moved] cells not held at their floorplan place [lrange $moved 0 4]"
    verdict [expr {![llength $faults]}] spare-ties "[llength $faults] connections other than their ties [lrange $faults 0 4]"

    # at a pin channel's height only the channel's own groups, in its regions
    # and clear of its middle
    set channels [pin_channels]
    if {[llength $channels]} {
        set counts {}
        set stray {}
        set nearest ""
        foreach box $boxes {
            lassign $box gx0 gy0 gx1 gy1
            set at_height 0
            set home ""
            foreach channel $channels {
                lassign $channel cx0 cy0 cx1 cy1
                if {$gy1 <= $cy0 || $gy0 >= $cy1} continue
                set at_height 1
                if {$gx0 >= $cx0 && $gx1 <= $cx1} {
                    set home $channel
                }
            }
            if {!$at_height} continue
            set place [format "%.2f %.2f" [expr {$gx0 / $micron}] [expr {$gy0 / $micron}]]
            if {$home eq ""} {
                lappend stray "$place outside a channel"
                continue
            }
            dict incr counts $home
            set regions [channel_regions $home]
            if {[llength $regions] && ![llength [lmap region $regions {
                lassign [lindex $region 0] rx0 ry0 rx1 ry1
                if {$gx0 < $rx0 || $gx1 > $rx1 || $gy0 < $ry0 || $gy1 > $ry1} continue
                set region
            }]]} {
                lappend stray "$place in its channel's middle rows"
            }
            lassign $home cx0 cy0 cx1 cy1
            set middle [expr {($cx0 + $cx1) / 2.0}]
            set distance [expr {($gx0 < $middle && $gx1 > $middle) ? 0.0 : min(abs($gx0 - $middle), abs($gx1 - $middle)) / $micron}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
            if {$distance < $::spare_channel_clearance} {
                lappend stray [format "%s %.1f um from its channel's middle" $place $distance]
            }
        }
        set crowded [lmap {channel count} $counts {
            if {$count <= $::spare_channel_groups + [llength [channel_open_ends $channel $channels]]} continue
            format "%d at %.2f %.2f" $count [expr {[lindex $channel 0] / $micron}] [expr {[lindex $channel 1] / $micron}]
        }]
        set most [expr {[dict size $counts] ? [tcl::mathfunc::max {*}[dict values $counts]] : 0}]
        verdict [expr {![llength $stray] && ![llength $crowded]}] spare-channels \
            [format "%d channels, at most %d groups in one (at most %d and one for each open end), nearest %s um to a channel's middle (at least %.0f) %s" \
                [llength $channels] $most $::spare_channel_groups \
                [expr {$nearest eq "" ? "none" : [format %.1f $nearest]}] $::spare_channel_clearance \
                [lrange [concat $crowded $stray] 0 4]]
    }

    # no group where the level keeps the rows free of them
    set quiet [quiet_boxes]
    if {[llength $quiet]} {
        set inside {}
        foreach box $boxes {
            lassign $box gx0 gy0 gx1 gy1
            foreach keep $quiet {
                lassign $keep kx0 ky0 kx1 ky1
                if {$gx0 < $kx1 && $gx1 > $kx0 && $gy0 < $ky1 && $gy1 > $ky0} {
                    lappend inside [format "%.2f %.2f" [expr {$gx0 / $micron}] [expr {$gy0 / $micron}]]
                }
            }
        }
        verdict [expr {![llength $inside]}] spare-quiet \
            "[llength $inside] groups in the [llength $quiet] boxes kept free of them [lrange $inside 0 4]"
    }

    # distance from every point of the standard-cell area to a group
    set area [standard_cell_area]
    set radius [expr {$::spare_radius * $micron}]
    set missed [uncovered_points $area $boxes $radius]
    set low 0.0
    set high [expr {[llength $missed] ? 4 * $radius : $radius}]
    while {$high - $low > 0.1 * $micron} {
        set middle [expr {($low + $high) / 2}]
        if {[llength [uncovered_points $area $boxes $middle]]} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set first [expr {[llength $missed] ? [format " first at %.2f %.2f" \
        [expr {[lindex $missed 0 0] / $micron}] [expr {[lindex $missed 0 1] / $micron}]] : ""}]
    verdict [expr {[llength $boxes] && ![llength $missed]}] spare-reach \
        [format "farthest point of the rows %.1f um from a group (at most %.0f), %d lines beyond%s" \
            [expr {$high / $micron}] $::spare_radius [llength $missed] $first]

    set total [area_sum $area]
    puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the %.0f um2 of rows" \
        [dict size $groups] $cells [expr {$used / $micron / $micron}] \
        [expr {100 * $used / $total}] [expr {$total / $micron / $micron}]]
}

proc def_orient {orient} {
    dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} $orient
}

check_spares
