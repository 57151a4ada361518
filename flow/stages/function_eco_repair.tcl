source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco/route.tcl
source $env(ECO_SETTINGS)
source $build_dir/6_eco.free.tcl

# the routed ECO repaired against its extracted wires; only the new cells and
# the nets that the ECO routed again may change, and only the nets that
# change are routed again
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
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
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
