source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco/route.tcl
source [file dirname [info script]]/../eco/timing.tcl
source $env(TECO_SETTINGS)

# timing as sign-off reads it: the start's extraction from the open
# extractor, then the SDC with the clock tree built
set clock_tree_built 1
read_timing_libraries
read_db $env(TECO_START)
eco_read_corner_spefs $env(TECO_SPEF) $build_dir/6_teco_start
read_constraints
eco_kit_via_resistances
eco_kit_via_estimates
set_propagated_clock [all_clocks]

# an SDC that asks for arrivals keeps the nets' models it saw, so the
# extraction is read again after it, as sign-off does
eco_read_corner_spefs $env(TECO_SPEF) $build_dir/6_teco_start
source [file dirname [info script]]/../eco/settle.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the paths under the target before any change
report_checks -path_delay max -slack_max $teco_setup_target -group_path_count 50 -corner slow \
    -fields {slew cap fanout} -digits 3 > $report_dir/6_teco.before.rpt
puts "timing eco: setup [format %.3f [worst_slack -max -corner slow]], hold [format %.3f [worst_slack -min -corner fast]] at the start"

# every cell of the start is locked, so that nothing the stage places can
# push one aside
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental

# rows and the cells in them, for the room test of a larger master
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict lappend row_cells [[$inst getBBox] yMin] $inst
}

proc has_room {inst} {
    set box [$inst getBBox]
    set inside 0
    foreach span [dict get $::row_spans [$box yMin]] {
        if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [dict get $::row_cells [$box yMin]] {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]} {
            return 0
        }
    }
    return 1
}

proc larger_masters {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
        return {}
    }
    set sizes {}
    foreach candidate [get_lib_cells -quiet */${family}_*] {
        set name [get_name $candidate]
        if {![regexp "^${family}_(\\d+)\$" $name -> size] || $size <= $drive} continue
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend sizes [list $size $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

# a new master keeps the origin, which for a mirrored cell is its right
# edge, so the lower-left corner is put back and the cell grows to the right
proc swap_in_place {inst master corner} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[$inst getLocation] ne $corner} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$corner
        $inst setPlacementStatus $status
    }
}

proc endpoint_slack {pin} {
    set path_end [find_timing_paths -to $pin -path_delay max -corner slow]
    if {$path_end eq ""} {
        return 1e9
    }
    return [sta::time_sta_ui [$path_end slack]]
}

proc hold_through {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach path_end [find_timing_paths -through $pin -path_delay min -corner fast] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}

proc fixed_cell {inst master} {
    foreach pattern $::teco_fixed_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    foreach pattern $::teco_fixed_names {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return [expr {[[$inst getMaster] getType] ne "CORE"}]
}

# gates on the paths under the target take the larger master that gains
# most at the path's endpoint, where it has room, the design's worst setup
# slack does not fall and hold through the gate keeps its target
set sized [dict create]
for {set round 1} {$round <= $teco_rounds} {incr round} {
    set changed 0
    set path_ends [find_timing_paths -path_delay max -group_path_count 200 -slack_max $teco_setup_target -corner slow]
    if {![llength $path_ends]} {
        break
    }
    foreach path_end $path_ends {
        set endpoint [$path_end pin]
        # a port's budget counts from the SDC's reference register, which the
        # timer picks over the corners that the session loads (run corr-1)
        if {[$block findBTerm [get_full_name $endpoint]] ne "NULL"} continue
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set sta_inst [$pin instance]
            if {$sta_inst eq "NULL"} continue
            set inst [$block findInst [get_full_name $sta_inst]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[fixed_cell $inst $master]} continue
            set corner [$inst getLocation]
            set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
            set base_slack [endpoint_slack $endpoint]
            if {$base_slack >= $teco_setup_target} break
            set base_worst [worst_slack -max -corner slow]
            set base_hold [hold_through $outputs]
            set best {}
            set best_slack $base_slack
            foreach candidate [larger_masters $master] {
                swap_in_place $inst $candidate $corner
                if {[has_room $inst]} {
                    set slack [endpoint_slack $endpoint]
                    set worst [worst_slack -max -corner slow]
                    set hold [hold_through $outputs]
                    if {$slack > $best_slack + 0.001 && $worst >= min($base_worst, $teco_setup_target) - 0.0005 &&
                        $hold >= min($base_hold, $teco_hold_target)} {
                        set best $candidate
                        set best_slack $slack
                    }
                }
                swap_in_place $inst $master $corner
            }
            if {$best eq ""} continue
            swap_in_place $inst $best $corner
            if {![dict exists $sized [$inst getName]]} {
                dict set sized [$inst getName] $master
            }
            incr changed
            puts [format "timing eco: round %d, %s from %s to %s, %s at %.3f ns" $round [$inst getName] \
                $master $best [get_full_name $endpoint] $best_slack]
        }
    }
    puts "timing eco: round $round sized $changed gates"
    if {!$changed} {
        break
    }
}

report_checks -path_delay max -slack_max $teco_setup_target -group_path_count 50 -corner slow \
    -fields {slew cap fanout} -digits 3 > $report_dir/6_teco.after_sizing.rpt
puts "timing eco: setup [format %.3f [worst_slack -max -corner slow]], hold [format %.3f [worst_slack -min -corner fast]] after sizing"

# the nets of every changed cell are routed again
set touched [dict create]
foreach name [dict keys $sized] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
eco_route_clean 6_final $eco_route_rounds
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# what changed of the start database, counted as sign-off counts it
set counts [dict create added 0 removed 0 resized 0 moved 0]
set lines {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    dict set present $name 1
    if {![dict exists $start $name]} {
        dict incr counts added
        lappend lines "added $name $master"
        continue
    }
    lassign [dict get $start $name] old_master old_location old_orient
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        dict incr counts moved
        lappend lines "moved $name"
    }
    if {$old_master ne $master} {
        dict incr counts resized
        lappend lines "resized $name $old_master $master"
    }
}
foreach name [dict keys $start] {
    if {![dict exists $present $name]} {
        dict incr counts removed
        lappend lines "removed $name"
    }
}
set summary [open $report_dir/6_final.changes.rpt w]
dict for {kind count} $counts {
    puts $summary "cells $kind $count"
}
puts $summary "nets routed again [dict size $touched]"
puts $summary [join $lines \n]
close $summary
puts "timing eco: $counts, [dict size $touched] nets routed again"

save_stage 6_final
