# partition outputs at their budget, for the ECO's repair
# the same block as in release 1.0's repair stage, whose scripts stay frozen
# so that make rebuilds release 1.0 unchanged: a partition's timing view gives
# its outputs as early as its layout makes them, so the top is repaired as if
# each settled as late as the partition's budget allows; without it the ECO's
# repair left the top's share of three partition outputs over the budget
# that flat timing holds them to (run eco-6)
if {![info exists partition_output_settle]} {
    error "eco settle: the settings give no partition_output_settle"
}
set view [lsearch -inline $env(SLOW_LIBS) "*/${partition_master}_slow.lib"]
set handle [open $view]
set text [read $handle]
close $handle
set clock_tree {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
if {![regexp $clock_tree $text -> template values]} {
    error "eco settle: no clock insertion in $view"
}
set table [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
if {![regexp $table $text -> index]} {
    error "eco settle: no table $template in $view"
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
    puts [format "eco settle: %s outputs at %.3f ns after its clock pin" [get_full_name $inst] $settle]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set_assigned_delay -cell -corner slow -max -from $clock -to $pin $settle
    }
}
