source [file dirname [info script]]/session.tcl

# the routed layout is repaired once more against its extracted wires, since
# the repairs before routing work from estimates that read up to 0.3 ns
# better on the top's long nets; only the nets that change are routed again
set clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
# sign-off takes the extraction's capacitance 12% higher at the slow corner
# and 12% lower at the fast one; with the nominal figures a path that the flow
# met by 0.43 ns missed sign-off by 0.13 ns on weak gates and their slews
foreach {corner factor} [list slow [expr {1 + $routed_capacitance_spread}] fast [expr {1 - $routed_capacitance_spread}]] {
    exec python3 [file dirname [info script]]/../scale_spef.py \
        $build_dir/5_route.spef $build_dir/5_route.$corner.spef $factor
    read_spef -corner $corner $build_dir/5_route.$corner.spef
}

# partition outputs at their budget
# a partition's timing view gives its outputs as early as this layout makes
# them, so the top is repaired as if each settled as late as the partition's
# budget allows; the clock's insertion inside comes from the view
if {[info exists partition_output_settle]} {
    set view [lsearch -inline $env(SLOW_LIBS) "*/${partition_master}_slow.lib"]
    set handle [open $view]
    set text [read $handle]
    close $handle
    set clock_tree {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $clock_tree $text -> template values]} {
        error "repair: no clock insertion in $view"
    }
    set table [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $table $text -> index]} {
        error "repair: no table $template in $view"
    }
    set index [split $index ,]
    set values [split $values ,]
    foreach inst [get_cells -filter "ref_name == $partition_master"] {
        set clock [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
        set slew [get_property $clock slew_max]
        set insertion [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index $i-1]
                set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
                set insertion [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        set settle [expr {$insertion + ($partition_output_settle + $partition_output_margin) / $late_derate}]
        puts [format "repair: %s outputs at %.3f ns after its clock pin" [get_full_name $inst] $settle]
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set_assigned_delay -cell -corner slow -max -from $clock -to $pin $settle
        }
    }
}

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
# slew and load keep a margin beyond the capacitance above
repair_design -max_wire_length $max_wire_length -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement

# nets of cells that were added, resized or moved lose their wires, and the
# end of the incremental session routes them again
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
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "repair: $changed cells added, resized or moved"
global_route -end_incremental

filler_placement $fill_cells
global_connect

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/5_repair.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $report_dir/5_repair.antenna.rpt

save_stage 5_repair

define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_stage 5_repair
report_gates 5_repair $report_dir/5_repair.drc.rpt
