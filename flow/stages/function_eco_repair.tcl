source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco/route.tcl
source $env(ECO_SETTINGS)
source $build_dir/6_eco.free.tcl

# the routed ECO repaired against its extracted wires with release 1.0's
# routed margin; only the new cells and the nets that the ECO or the router
# routed again may change, and only the nets that change are routed again
set clock_tree_built 1
open_stage 6_eco
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {corner factor} [list slow [expr {1 + $routed_capacitance_spread}] fast [expr {1 - $routed_capacitance_spread}]] {
    exec python3 [file dirname [info script]]/../scale_spef.py \
        $build_dir/6_eco.spef $build_dir/6_eco.$corner.spef $factor
    read_spef -corner $corner $build_dir/6_eco.$corner.spef
}
source [file dirname [info script]]/../eco/settle.tcl

set block [ord::get_db_block]
set free_cells [dict create]
foreach name $eco_free_cells {
    dict set free_cells $name 1
}
set touched [dict create]
foreach name $eco_free_nets {
    dict set touched $name 1
}
set placed {}
set held {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $free_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

remove_fillers
global_route -start_incremental
if {[info exists env(ECO_REPAIR_HOOK)] && $env(ECO_REPAIR_HOOK) ne ""} {
    source $env(ECO_REPAIR_HOOK)
}
repair_design -max_wire_length $max_wire_length -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin

# the router's detours around the new cells lengthened some nets of release
# 1.0, and the repair does not size locked gates: a gate of release 1.0 on a
# path short of the margin takes the next drive strength where it stands, if
# that stays in its row, overlaps no neighbour and the worst slack does not fall; only gates
# with a slow output are tried
proc overlaps {inst} {
    if {![info exists ::rows]} {
        set ::rows [dict create]
        foreach other [$::block getInsts] {
            if {[[$other getMaster] getType] ne "CORE"} continue
            dict lappend ::rows [[$other getBBox] yMin] $other
        }
    }
    if {![info exists ::row_spans]} {
        set ::row_spans [dict create]
        foreach row [$::block getRows] {
            set span [$row getBBox]
            dict lappend ::row_spans [$span yMin] [list [$span xMin] [$span xMax]]
        }
    }
    set box [$inst getBBox]
    # the cell stays inside a row
    set inside 0
    if {[dict exists $::row_spans [$box yMin]]} {
        foreach span [dict get $::row_spans [$box yMin]] {
            if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 1
    }
    if {![dict exists $::rows [$box yMin]]} {
        return 0
    }
    foreach other [dict get $::rows [$box yMin]] {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
            [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            return 1
        }
    }
    return 0
}

proc stronger {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
        return {}
    }
    set sizes {}
    foreach candidate [get_lib_cells -quiet */${family}_*] {
        set name [get_name $candidate]
        if {[regexp "^${family}_(\\d+)\$" $name -> size] && $size > $drive} {
            lappend sizes [list $size $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

# a new master keeps the cell's origin, which for a mirrored cell (MY, R180)
# lies on its right edge, so the cell would grow to the left and its corner
# move; the lower-left corner is put back, so that every size grows to the
# right, where overlaps looks for a neighbour
proc resize_in_place {inst master corner} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[$inst getLocation] ne $corner} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$corner
        $inst setPlacementStatus $status
    }
}

set resized 0
set tried [dict create]
set touched_by_drive [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin_routed -corner slow] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
        set odb_inst [$block findInst [get_full_name $inst]]
        if {$odb_inst eq "NULL" || [dict exists $tried [$odb_inst getName]] || [dict exists $free_cells [$odb_inst getName]]} continue
        dict set tried [$odb_inst getName] 1
        set master [[$odb_inst getMaster] getName]
        if {[regexp {^sg13g2_(dlygate|sdf|df|slgcp|antenna|fill|decap|tie)} $master] || [string match clkbuf* [$odb_inst getName]]} continue
        if {[get_property $pin slew_max] < $eco_sizing_slew} continue
        set before [worst_slack -max -corner slow]
        set corner [$odb_inst getLocation]
        $odb_inst setDoNotTouch 0
        foreach candidate [stronger $master] {
            resize_in_place $odb_inst $candidate $corner
            if {[overlaps $odb_inst] || [worst_slack -max -corner slow] < $before} {
                resize_in_place $odb_inst $master $corner
                continue
            }
            incr resized
            puts "eco repair: [$odb_inst getName] from $master to $candidate"
            break
        }
        $odb_inst setDoNotTouch 1
    }
}
puts "eco repair: $resized gates of release 1.0 sized in place"

# a slow gate of release 1.0 that could not be sized gets a buffer beside it
# for its whole load, so that it drives a short wire and the buffer the long
# one the router made; a gate is taken where its output slew exceeds this (ns)
set eco_drive_slew 0.6
set driven 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin_routed -corner slow] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
        set odb_inst [$block findInst [get_full_name $inst]]
        if {$odb_inst eq "NULL" || [dict exists $free_cells [$odb_inst getName]] || [string match clkbuf* [$odb_inst getName]]} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate|sdf|df|slgcp|antenna|fill|decap|tie)} [[$odb_inst getMaster] getName]]} continue
        if {[get_property $pin slew_max] < $eco_drive_slew} continue
        set iterm [$odb_inst findITerm [lindex [split [get_full_name $pin] /] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $touched_by_drive [$net getName]]} continue
        dict set touched_by_drive [$net getName] 1
        incr driven
        $net setDoNotTouch 0
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tree_buffer] "eco_drive_$driven"]
        set branch [odb::dbNet_create $block "eco_drive_net_$driven"]
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                set load_inst [$load getInst]
                set load_held [$load_inst isDoNotTouch]
                $load_inst setDoNotTouch 0
                $load disconnect
                $load connect $branch
                $load_inst setDoNotTouch $load_held
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set box [$odb_inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set touched [$net getName] 1
        dict set touched [$branch getName] 1
        puts "eco repair: [$odb_inst getName] drives its load through eco_drive_$driven"
    }
}
puts "eco repair: $driven gates of release 1.0 drive their load through a buffer"
join_regions
detailed_placement
check_placement
foreach net $held_nets {
    $net setDoNotTouch 0
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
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
puts "eco repair: $changed cells added, resized or moved"
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
eco_route_clean 6_final $eco_route_rounds

foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set summary [open $report_dir/6_final.changes.rpt w]
puts $summary "cells added, moved or resized in the repair $changed"
puts $summary "gates of release 1.0 sized in place $resized"
puts $summary "gates of release 1.0 driving through a buffer $driven"
puts $summary "nets routed again in both stages [dict size $touched]"
close $summary

save_stage 6_final
define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
write_spef $build_dir/6_final.spef
report_stage 6_final
report_logic_depth 6_final 30
report_gates 6_final $report_dir/6_final.drc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
